source flow/$::level/clock_latency.tcl

# clock window
# The top's registers and the partitions' mean clk_dsp arrivals must lie within the top's share of
# 0.45 ns at slow. The tree builder balances on placement's wire estimate, and the routed tree
# leaves a few registers outside that window. A buffer above registers that all arrive on the late
# side of the median is sized up one step, and one above registers all on the early side is sized
# down, where any of its registers lies outside a band of 0.4 ns around the median. The arrivals
# are measured again on the extracted wires after each round, and a round that widens the window
# is taken back.
set clock_band 0.4
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the clock buffers from a register's clock pin up to the root, nearest first
proc clock_chain {pin_name} {
    set chain {}
    set net [get_nets -of_objects [get_pins $pin_name]]
    while {1} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            break
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $inst ref_name]
        if {[lsearch -exact $::clock_sizes $master] >= 0} {
            lappend chain [get_full_name $inst]
            set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]]
        } else {
            break
        }
    }
    return $chain
}

proc slow_arrivals {} {
    sta::worst_slack_cmd max
    set result {}
    dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp] {
        lappend result $pin [expr {[dict get $arrivals slow] * 1e9}]
    }
    return $result
}

proc partition_means {} {
    set means {}
    foreach index {0 1 2 3} {
        set arrival [arrival_at u_branch$index/clk_dsp]
        lappend means [expr {[dict get $arrival slow] * 1e9 + [branch_latency slow]}]
    }
    return $means
}

proc window_of {arrivals} {
    set times [lsort -real [concat [dict values $arrivals] [partition_means]]]
    return [expr {[lindex $times end] - [lindex $times 0]}]
}

set arrivals [slow_arrivals]
set chains [dict create]
dict for {pin time} $arrivals {
    dict set chains $pin [clock_chain $pin]
}
set window [window_of $arrivals]
set window_before $window
set clock_resized 0
for {set round 1} {$round <= 6} {incr round} {
    set times [lsort -real [dict values $arrivals]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set low [expr {$median - $clock_band / 2}]
    set high [expr {$median + $clock_band / 2}]

    # the earliest and latest register below each buffer
    set earliest [dict create]
    set latest [dict create]
    dict for {pin time} $arrivals {
        foreach buffer [dict get $chains $pin] {
            if {![dict exists $earliest $buffer] || $time < [dict get $earliest $buffer]} {
                dict set earliest $buffer $time
            }
            if {![dict exists $latest $buffer] || $time > [dict get $latest $buffer]} {
                dict set latest $buffer $time
            }
        }
    }

    # the highest buffer whose registers all lie on the outlier's side of the median
    set steps [dict create]
    dict for {pin time} $arrivals {
        if {$time <= $high && $time >= $low} {
            continue
        }
        set chosen ""
        foreach buffer [dict get $chains $pin] {
            if {$time > $high ? [dict get $earliest $buffer] <= $median : [dict get $latest $buffer] >= $median} {
                break
            }
            set chosen $buffer
        }
        if {$chosen ne ""} {
            dict set steps $chosen [expr {$time > $high ? 1 : -1}]
        }
    }
    set changed {}
    dict for {buffer step} $steps {
        set master [get_property [get_cells $buffer] ref_name]
        set size [expr {[lsearch -exact $clock_sizes $master] + $step}]
        if {$size < 1 || $size >= [llength $clock_sizes]} {
            continue
        }
        replace_cell [get_cells $buffer] [lindex $clock_sizes $size]
        lappend changed $buffer $master
    }
    if {![llength $changed]} {
        break
    }
    set new_arrivals [slow_arrivals]
    set new_window [window_of $new_arrivals]
    puts [format "clock window round %d: band %.3f to %.3f ns, %d buffers resized, window %.3f ns" \
        $round $low $high [expr {[llength $changed] / 2}] $new_window]
    if {$new_window > $window} {
        foreach {buffer master} $changed {
            replace_cell [get_cells $buffer] $master
        }
        puts "round $round taken back"
        break
    }
    set arrivals $new_arrivals
    set window $new_window
    incr clock_resized [expr {[llength $changed] / 2}]
}
lappend ::eco_notes [format "clock window at slow: %.3f ns before, %.3f ns after, %d buffers resized" \
    $window_before $window $clock_resized]
