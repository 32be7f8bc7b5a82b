set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set result $::env(TIMING_RESULT)
set branches {u_branch0 u_branch1 u_branch2 u_branch3}

# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "corner $corner is neither slow nor fast"
}
set cells [dict get $corners $corner cells]
set srams [dict get $corners $corner srams]

# libraries of this corner alone
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}

# both levels, linked flat
foreach netlist [list $::env(TIMING_BRANCH_NETLIST) $::env(TIMING_TOP_NETLIST)] {
    if {![file readable $netlist]} {
        error "no netlist $netlist"
    }
    read_verilog $netlist
}
link_design plumet_tnc
foreach branch $branches {
    set inside [llength [get_cells -quiet $branch/*]]
    if {[get_property [get_cells $branch] ref_name] ne "tnc_branch" || $inside < 100} {
        error "$branch is not a linked tnc_branch ($inside cells inside)"
    }
}

# parasitics of each level, the branch's once for each instance
# The top's file goes first, so that each branch port net joins the top net that drives it. In the
# other order the loads inside the branches keep no wire. The reader turns the slashes inside the
# layout's flat names into the escaped slashes of the netlist, so the path divider stays as it is.
set annotated [expr {!$::env(TIMING_WITHOUT_PARASITICS)}]
if {$annotated} {
    set top_spef $::env(TIMING_TOP_PARASITICS)/$cells.spef
    set branch_spef $::env(TIMING_BRANCH_PARASITICS)/$cells.spef
    foreach spef [list $top_spef $branch_spef] {
        if {![file readable $spef]} {
            error "no parasitics $spef"
        }
    }
    read_spef $top_spef
    foreach branch $branches {
        read_spef -path $branch $branch_spef
    }
}

# constraints, with the clock tree built
set ::clock_tree_built 1
source constraints/plumet_tnc.$mode.sdc

# partition crossings
# The top's constraints see each partition as a macro and lack its own exceptions from clk_aux to
# clk_dsp, so flat they would time the aux FIFO into clk_dsp as synchronous. They are set here as
# the partition's constraints give them, on clk_aux<b>; clk_dsp into clk_aux<b> is in the top's.
foreach index {0 1 2 3} {
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_aux$index] -to [get_clocks clk_dsp]
    set_false_path -hold -from [get_clocks clk_aux$index] -to [get_clocks clk_dsp]
}

foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        error "clock [get_name $clock] is not propagated after the SDC"
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set channel [open $result.part w]
puts $channel "SESSION $mode $corner $cells [expr {$annotated ? "parasitics" : "no_parasitics"}]"

# annotation
if {$annotated} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
        error "unreadable parasitic annotation report: $text"
    }
    puts $channel "ANNOTATION $missing $partly"
}

# check of a path end
# A setup or hold check on a cell that drives a clock is a clock-gating check.
proc drives_clock {instance} {
    if {![info exists ::gate($instance)]} {
        set ::gate($instance) 0
        foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set ::gate($instance) 1
            }
        }
    }
    return $::gate($instance)
}

proc check_of {end} {
    set role [$end check_role]
    switch -- $role {
        setup - "output setup" - "latch setup" {
            set check setup
        }
        hold - "output hold" - "latch hold" {
            set check hold
        }
        recovery - removal {
            return $role
        }
        "clock gating setup" - "gated clock setup" {
            return gating_setup
        }
        "clock gating hold" - "gated clock hold" {
            return gating_hold
        }
        default {
            error "check role '$role' at [get_full_name [$end pin]] is not one this script sorts"
        }
    }
    set instance [[$end pin] instance]
    if {$instance ne "NULL" && [drives_clock $instance]} {
        return gating_$check
    }
    return $check
}

# worst path at every endpoint
set worst [dict create]
foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000000 -endpoint_path_count 1] {
    set key [list [check_of $end] [get_full_name [$end pin]]]
    set slack [$end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}

# worst slack and total negative slack by check
set checks {setup hold recovery removal gating_setup gating_hold}
foreach check $checks {
    set count($check) 0
    set failing($check) 0
    set total($check) 0.0
    set least($check) ""
    set at($check) "-"
}
dict for {key slack} $worst {
    lassign $key check pin
    incr count($check)
    if {$slack < 0} {
        incr failing($check)
        set total($check) [expr {$total($check) + $slack}]
    }
    if {$least($check) eq "" || $slack < $least($check)} {
        set least($check) $slack
        set at($check) $pin
    }
}
foreach check $checks {
    if {$count($check)} {
        puts $channel [format "SLACK %s %d %.4f %.4f %d %s" $check $count($check) [expr {$least($check) * 1e9}] \
            [expr {$total($check) * 1e9}] $failing($check) $at($check)]
    } else {
        puts $channel "SLACK $check 0 - - 0 -"
    }
}

# clock arrivals at every register, midway between early and late
# The clock_arrival procedures that the SDC sources measure them as sign-off does. SRAM clock pins are kept apart.
if {$mode eq "func"} {
    set memories {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_memory]} {
            lappend memories [get_name $cell]
        }
    }
    set latencies [::clock_arrival::latencies {}]
    dict for {clock pins} $latencies {
        set registers {}
        set macros {}
        dict for {pin corners} $pins {
            set arrival [expr {[lindex [dict values $corners] 0] * 1e9}]
            if {[get_property [$pin instance] ref_name] in $memories} {
                lappend macros $arrival
            } else {
                lappend registers [list $arrival [get_full_name $pin]]
            }
        }
        if {[llength $registers]} {
            set registers [lsort -real -index 0 $registers]
            lassign [lindex $registers 0] early first
            lassign [lindex $registers end] late last
            puts $channel [format "ARRIVAL %s registers %d %.4f %.4f %s %s" $clock [llength $registers] $early $late $first $last]
        }
        if {[llength $macros]} {
            puts $channel [format "ARRIVAL %s srams %d %.4f %.4f - -" $clock [llength $macros] \
                [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
        }
    }
}

# clk_dsp and the functional rst_n bound by level
# Each partition's registers count from the arrival at its clk_dsp pin, and rst_n from the arrival
# at its rst_n pin, so that each level's share of the flat figures can be read.
if {$mode eq "func"} {
    set levels [dict create top {}]
    dict for {pin corners} [dict get $latencies clk_dsp] {
        if {[get_property [$pin instance] ref_name] in $memories} {
            continue
        }
        set level top
        regexp {^(u_branch\d)/} [get_full_name $pin] -> level
        dict lappend levels $level [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
    dict for {level arrivals} $levels {
        set entry -
        if {$level ne "top"} {
            set entries {}
            foreach pin [get_pins -quiet -of_objects [get_nets $level/clk_dsp] -filter "direction == input"] {
                if {[$pin is_hierarchical]} {
                    continue
                }
                set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {[dict exists $times clk_dsp]} {
                    lappend entries [expr {[lindex [dict values [dict get $times clk_dsp]] 0] * 1e9}]
                }
            }
            if {![llength $entries]} {
                error "no clk_dsp arrival inside $level"
            }
            set entry [format %.4f [tcl::mathfunc::max {*}$entries]]
        }
        puts $channel [format "LEVEL clk_dsp %s %d %.4f %.4f %.4f %s" $level [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $entry]
    }

    set reset [dict create]
    foreach end [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end check_role] ne "recovery"} {
            continue
        }
        set level top
        regexp {^(u_branch\d)/} [get_full_name [$end pin]] -> level
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        if {![dict exists $reset $level] || $arrival > [dict get $reset $level]} {
            dict set reset $level $arrival
        }
    }
    foreach level [concat top $branches] {
        if {![dict exists $reset $level]} {
            error "rst_n reaches no reset pin in $level"
        }
        set port -
        if {$level ne "top"} {
            # The partition's rst_n is the pin ANDed with a restart hold, so only the arrivals
            # that the rst_n bound tags count.
            set ports {}
            foreach pin [get_pins -quiet -of_objects [get_nets $level/rst_n] -filter "direction == input"] {
                if {[$pin is_hierarchical]} {
                    continue
                }
                foreach edge {rise fall} {
                    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[string match "*-from {rst_n}*" [$path tag]]} {
                            lappend ports [expr {[$path arrival] * 1e9}]
                        }
                    }
                    $paths finish
                }
            }
            if {![llength $ports]} {
                error "no rst_n load inside $level"
            }
            set port [format %.4f [tcl::mathfunc::max {*}$ports]]
        }
        puts $channel [format "RESET %s %s %.4f" $level $port [dict get $reset $level]]
    }
}

puts $channel END
close $channel
file rename -force $result.part $result
