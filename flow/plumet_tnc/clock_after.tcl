source flow/$::level/clock_latency.tcl

# distant leaf buffers
# The tree builder gives each branch point of its last level an equal share of the leaves, and
# the strip's registers are far from even, so the surplus of a dense area goes to branch points
# up to 1,340 um away (clknet_6_7_0_clk_dsp_regs, driven from x = 411 um for leaves at 1,651 to
# 1,750 um, 0.36 pF). Those leaves were the tree's latest. Each leaf buffer more than 400 um from
# its parent's driver moves to the nearest branch point of the same level and tree that has room
# under the fanout limit of 8, since branch points of one level lie at one depth of the tree.
set branch_limit [ord::microns_to_dbu 400]
set branch_points [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_([0-9]+)_[0-9]+_[0-9]+_(.*)$} [$net getName] -> depth tree]} {
        set has_leaf 0
        foreach iterm [$net getITerms] {
            if {[string match clkbuf_leaf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set has_leaf 1
            }
        }
        if {$has_leaf} {
            dict lappend branch_points "$depth $tree" $net
        }
    }
}
set ::clock_notes {}
dict for {key nets} $branch_points {
    foreach net $nets {
        set driver [driver_of $net]
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $branch_limit} {
                continue
            }
            set best ""
            set best_distance $distance
            foreach other $nets {
                if {$other eq $net || [llength [$other getITerms]] > 8} {
                    continue
                }
                lassign [[driver_of $other] getAvgXY] found other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} {
                continue
            }
            $iterm disconnect
            $iterm connect $best
            lappend ::clock_notes [format "%s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
}

# registers on branch points
# With leaves bounded in diameter, the tree builder hangs a register that fits no leaf straight on a
# branch point, and such a register's clock came one leaf buffer, about 0.2 ns, before the rest.
# Each gets a leaf buffer of its own beside it, in the trees that have leaves.
set leafed_trees {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
        lappend leafed_trees $tree
    }
}
foreach net [$block getNets] {
    if {![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$net getName] -> tree] || $tree ni $leafed_trees} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || ![$master isSequential]
            || [string match *lgcp* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin_name] -buffer_name clkbuf_single \
            -net_name clknet_single -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend ::clock_notes "$pin_name on [$net getName] gets a leaf buffer of its own"
    }
}

# buffers without loads
# A branch point whose leaves have all moved drives nothing, and a net without loads gets no wire
# and so no parasitics, which stops the hand-off views and flat timing. Such buffers are removed,
# and then their parents where that leaves them nothing to drive, until every clock buffer has a
# load.
set unloaded_removed {}
while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend unloaded $inst
        }
    }
    if {![llength $unloaded]} {
        break
    }
    foreach inst $unloaded {
        set net [[$inst findITerm X] getNet]
        lappend unloaded_removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
lappend ::clock_notes "clock buffers without loads removed: [llength $unloaded_removed] ($unloaded_removed)"

# distant leaf sinks
# The tree builder fills its leaves to 8 sinks and so left a few registers up to 720 um from
# their leaf buffer. The widest such leaf carried 242 fF of wire, and its far register's clock pin
# read 166 ps at typical against 150 ps. Each register more than 400 um from its leaf buffer gets
# a leaf buffer of its own beside it, driven by the parent of the nearest leaf of the same tree
# that has room under the fanout limit of 8.
set leaf_limit [ord::microns_to_dbu 400]
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
        lappend leaves [list $net $tree [driver_of $net]]
    }
}
set far_sinks {}
foreach leaf $leaves {
    lassign $leaf net tree driver
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_limit} {
            lappend far_sinks [list $iterm $net $tree $x $y]
        }
    }
}
foreach far $far_sinks {
    lassign $far iterm net tree x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf other other_tree driver
        if {$other_tree ne $tree || $other eq $net} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} {
            continue
        }
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no parent with room for [[$iterm getInst] getName]"
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $best
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] -buffer_name clkbuf_far \
        -net_name clknet_far -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend ::clock_notes [format "%s leaves %s for a buffer of its own on %s" $pin_name [$net getName] \
        [$best getName]]
}

# gated subtrees
# The tree builder balances each clock gate's subtree and each partition against the ungated
# registers with delay buffers ahead of it, and misjudges by a buffer or two: the solver's ring
# gate arrived 0.17 ns before the ungated registers' mean at slow, the four pending gates of the
# tap store 0.2 ns after it and three partitions 0.12 to 0.17 ns before it. A group whose mean
# lies more than half a delay buffer early gains a buffer ahead of its gate or partition buffer.
# Where every group below a chain of delay buffers lies more than half a buffer late, the chain
# loses one. The arrivals are measured again after each round.
set trim_step 0.11

# the clock cells from a pin up to the root, nearest first, through buffers and clock gates
proc clock_cells {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            break
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $inst ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
            lappend cells [get_full_name $inst]
            set net [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]]
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend cells [get_full_name $inst]
            set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
        } else {
            break
        }
    }
    return $cells
}

# Each group has its arrival at slow, the pin ahead of which a buffer delays it, and its cells up
# to the root. A register group is named after its gate, and a partition after itself.
proc clock_groups {} {
    sta::worst_slack_cmd max
    set times [dict create]
    set cells [dict create ungated {}]
    set ::ungated_cells [dict create]
    dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp] {
        set chain [clock_cells [get_pins $pin]]
        set group ungated
        foreach cell $chain {
            if {[string match sg13g2_*lgcp* [get_property [get_cells $cell] ref_name]]} {
                set group $cell
                break
            }
        }
        dict lappend times $group [expr {[dict get $arrivals slow] * 1e9}]
        if {$group eq "ungated"} {
            foreach cell $chain {
                dict set ::ungated_cells $cell 1
            }
        } elseif {![dict exists $cells $group]} {
            dict set cells $group $chain
        }
    }
    set groups [dict create]
    dict for {group values} $times {
        set chain [dict get $cells $group]
        set index [lsearch -exact $chain $group]
        dict set groups $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            $group/CLK [lrange $chain $index end]]
    }
    foreach index {0 1 2 3} {
        set pin [get_pins u_branch$index/clk_dsp]
        set chain [clock_cells $pin]
        set arrival [arrival_at u_branch$index/clk_dsp]
        dict set groups u_branch$index [list [expr {[dict get $arrival slow] * 1e9 + [branch_latency slow]}] \
            [lindex $chain 0]/A $chain]
    }
    return $groups
}

set trimmed 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups]
    set reference [lindex [dict get $groups ungated] 0]
    set changes 0

    # early groups
    dict for {group facts} $groups {
        lassign $facts mean pin chain
        if {$group eq "ungated" || $mean > $reference - $trim_step / 2} {
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] -buffer_name delaybuf_trim \
            -net_name delaynet_trim -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend ::clock_notes [format "%s at %.3f ns against %.3f ns gains a delay buffer" $group $mean $reference]
        incr changes
    }

    # late chains
    # A delay buffer qualifies when its output has one load and every group below it is late.
    set below [dict create]
    foreach cell [dict keys $::ungated_cells] {
        dict lappend below $cell ungated
    }
    dict for {group facts} $groups {
        lassign $facts mean pin chain
        foreach cell $chain {
            dict lappend below $cell $group
        }
    }
    set removed {}
    dict for {cell members} $below {
        if {![string match *delaybuf* $cell] || [lsearch -exact $removed $members] >= 0} {
            continue
        }
        set late 1
        foreach group $members {
            if {$group eq "ungated" || [lindex [dict get $groups $group] 0] < $reference + $trim_step / 2} {
                set late 0
            }
        }
        set buffer [sta::sta_to_db_inst [get_cells $cell]]
        set net [[$buffer findITerm X] getNet]
        if {!$late || [llength [$net getITerms]] != 2} {
            continue
        }
        set input_net [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {$iterm ne [$buffer findITerm X]} {
                set load $iterm
            }
        }
        $load disconnect
        $load connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend removed $members
        lappend ::clock_notes [format "%s loses %s" [join $members ", "] $cell]
        incr changes
    }
    if {!$changes} {
        break
    }
    incr trimmed $changes
}
estimate_parasitics -placement

# balance against the partitions
# The tree builder balances each partition's clock pin against the top's registers with the
# latency that the partition's view gives; the result is measured here for the report.
set_propagated_clock [all_clocks]
set top_mean [mean_register_arrival]
lappend ::clock_notes [format "top registers' mean clk_dsp arrival %.3f ns slow, %.3f ns fast" \
    [dict get $top_mean slow] [dict get $top_mean fast]]
foreach index {0 1 2 3} {
    set pin_arrival [arrival_at u_branch$index/clk_dsp]
    lappend ::clock_notes [format "u_branch%d registers' mean clk_dsp arrival %.3f ns slow, %.3f ns fast" $index \
        [expr {[dict get $pin_arrival slow] * 1e9 + [branch_latency slow]}] \
        [expr {[dict get $pin_arrival fast] * 1e9 + [branch_latency fast]}]]
}
puts [join $::clock_notes \n]

# port nets into the partitions
# A net from a top port straight to a partition pin has no room beside the partition for a hold
# buffer, and its hold is the partition's own budget, so repair leaves it alone.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $net setDoNotTouch 1
            break
        }
    }
}

# clone names
# The tree builder names a cloned clock gate and its net after the original's full path, slashes
# included, and the SPEF reader then takes the slashes for hierarchy and leaves that clock net
# without its wire. Such names lose their slashes here.
foreach inst [$block getInsts] {
    if {[string match clone* [$inst getName]] && [string first / [$inst getName]] >= 0} {
        $inst rename [string map {/ _} [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match clone* [$net getName]] && [string first / [$net getName]] >= 0} {
        $net rename [string map {/ _} [$net getName]]
    }
}
