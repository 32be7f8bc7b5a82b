source flow/$::level/clock_latency.tcl

# driver margin
# A net that the ECO routes again can carry more wire than the finish stage's extraction gave it.
# In the first ECO of the leaf-buffer moves, u_tap_store/write_data[2], which drives five read
# multiplexers across the tap store, read 343.6 fF at slow against the register's 300 fF after
# its route, though the drivers step had found it within its limit. Each single-strength cell,
# whose limit is 0.3 pF, that drives more than 0.28 pF takes the next size of its own cell here.
# At 0.255 pF the step sized 48 cells, and the detailed router stalled on the 291 nets that it
# routed again. The cells are found through a design limit that is lifted again at once. The
# timer keeps the tighter of the design's and the cell's limit, so a design limit of 1 nF leaves
# each cell's own.
set_max_capacitance 0.28 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set margin_text [sta::redirect_string_end]
set_max_capacitance 1000 [current_design]
set margin_sized 0
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $margin_text] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set next [next_size $master]
    if {![string match sg13g2_*_1 $master] || $next eq ""} {
        continue
    }
    puts "margin $pin_name: $master to $next"
    replace_cell $inst $next
    incr margin_sized
}
lappend ::eco_notes "drivers sized for the 0.28 pF margin: $margin_sized"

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

# far clock sinks
# The ring's tree hangs request_data registers placed beside the solver on last-level buffers at
# the west end, up to 1,375 um away, and their clock pins read 306 ps at typical against 150 ps.
# Registers more than 600 um from their clock driver get a buffer of their own beside them, one
# for each such group on a net.
set far_limit [ord::microns_to_dbu 600]
set far_buffers 0
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || ![$master isSequential]
            || [string match *lgcp* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $far_pins]} {
        continue
    }
    incr far_buffers
    set count [llength $far_pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far_pins -buffer_name clkbuf_eco_far \
        -net_name clknet_eco_far -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
        [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    puts "[$net getName]: $count registers beyond 600 um get a buffer of their own"
}
lappend ::eco_notes "far clock sinks: $far_buffers buffers"

# loaded clock buffers
# A routed clock net can carry far more wire than the tree builder's estimate, as
# clknet_6_6_0_clk_dsp_regs with 0.393 pF at slow, whose 0.301 ns slew made its leaves the
# latest of the top. Each clock buffer that drives more than 0.25 pF at slow is sized up one step.
set loaded_buffers 0
foreach inst [get_cells -hierarchical clkbuf*] {
    set master [get_property $inst ref_name]
    set size [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size + 1 >= [llength $clock_sizes]} {
        continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $output]
    if {[$net capacitance [sta::find_scene slow] max] > 0.25e-12} {
        replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
        incr loaded_buffers
    }
}
lappend ::eco_notes "loaded clock buffers sized up: $loaded_buffers"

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

# partition inputs
# The partitions' views time hold at their inputs without the derate on the partition's own
# clock path, and flat timing read 51 ps less hold slack on u_branch0/tap_data[31] (-0.019 ns at
# fast) than the top did. Each partition input with less than 0.08 ns of hold at fast and more
# than 1 ns of setup at slow gets a delay cell in front of it.
set delayed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tnc_branch"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        # a search frees the path ends of the one before, so each slack is read at once
        set hold_end [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
        if {$hold_end eq "" || [$hold_end slack] >= 0.08e-9} {
            continue
        }
        set setup_end [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
        if {$setup_end ne "" && [$setup_end slack] > 1e-9} {
            lappend delayed $pin
        }
    }
}
foreach pin $delayed {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_partition \
        -net_name net_hold_partition
}
lappend ::eco_notes "partition inputs delayed for hold: [llength $delayed]"
