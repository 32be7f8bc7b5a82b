source flow/scripts/load.tcl
load_stage 6_place.odb
set block [ord::get_db_block]

# scan enable and slew repair
# The functional constraints hold scan_en by case analysis, so placement's repair leaves its net to
# every scan flop unbuffered; the case analysis is lifted for this repair alone and the SDC read
# after the tree sets it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# sram clock pins
# The tree builder gives macros a tree of their own, balanced apart from the registers, so the
# SRAMs' clock pins leave their nets here and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
        set pin [$inst findITerm A_CLK]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

level_hook clock_before

# clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most. Dummy loads are
# left out because the tree builder finds no physical cell for them here (CTS-0118).
set tree_arguments [list -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
    -repair_clock_nets -dont_use_dummy_load]
# CTS_BUFFERS names the tree's buffers and CTS_ROOT_BUFFER its root, where a level sets them; the
# builder otherwise takes the kit's strongest buffer for every node, leaves included.
if {$::env(CTS_BUFFERS) ne ""} {
    lappend tree_arguments -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
}
# CTS_CLUSTER_DIAMETER bounds the span of a leaf's sinks, in um, where a level sets it.
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend tree_arguments -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis {*}$tree_arguments

# The leaves of a tree, each with the number of sinks it drives, found from its root net.
proc tree_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[tree_leaves [$output getNet]]
            }
        }
    }
    if {![llength $leaves]} {
        return [list [list $net $sinks]]
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# srams onto the register tree
# Each SRAM joins the leaf nearest its clock pin among those with fewer than 8 sinks.
foreach {pin root} $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [tree_leaves $root] {
        lassign $leaf net sinks
        set driver [driver_of $net]
        if {$sinks >= 8 || $driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "%s/A_CLK on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}
level_hook clock_after
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# timing repair
# Setup keeps a margin because global routing reads about 0.6 ns worse than the tree's estimate,
# and repair there is slow. A hold margin of 0.03 ns leaves nothing at sign-off.
set setup_margin 0.3
set hold_margin 0.03
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
legalize
estimate_parasitics -placement

# slew at the srams
# A hold buffer that drives both covariance banks passes their data pins' slew limit of 0.6 ns
# at the far end of its wire, which repair_design judges at the driver, so it gets a margin of
# 20%; the buffers it adds take hold delay back, so hold is repaired once more.
repair_design -slew_margin 20
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set channel [open $out/reports/cts.txt w]
puts $channel "$level after the clock tree, placement parasitics"
puts $channel [format "before repair: setup at slow %.3f ns, hold at fast %.3f ns" \
    $setup_before $hold_before]
puts $channel [format "after repair:  setup at slow %.3f ns (tns %.3f ns), hold at fast %.3f ns (tns %.3f ns)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $channel [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
if {[info exists ::clock_notes]} {
    puts $channel [join $::clock_notes \n]
}

# Insertion is the latest register's clock arrival and skew the spread over all registers, each
# arrival taken midway between its early and late derated values.
puts $channel "\n[format {%-8s %-5s %9s %9s %9s %9s %9s} clock corner registers earliest mean insertion skew]"
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $registers {
    foreach corner $corners {
        set times {}
        dict for {pin arrivals} $pins {
            lappend times [expr {[dict get $arrivals $corner] * 1e9}]
        }
        set times [lsort -real $times]
        set earliest [lindex $times 0]
        set latest [lindex $times end]
        puts $channel [format "%-8s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $earliest \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
    }
}
puts $channel ""
foreach {pin root} $sram_clocks {
    set name "[[$pin getInst] getName]/A_CLK"
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    dict for {clock corner_times} $arrivals {
        dict for {corner time} $corner_times {
            puts $channel [format "%-8s %-5s %s arrives at %.3f ns" $clock $corner $name [expr {$time * 1e9}]]
        }
    }
}
close $channel
report_design_area
puts [exec cat $out/reports/cts.txt]
save_stage 7_cts.odb
