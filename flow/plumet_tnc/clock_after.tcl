source flow/$::level/clock_latency.tcl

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
set ::clock_notes {}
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
