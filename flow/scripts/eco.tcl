set clock_tree_built 1
source flow/scripts/load.tcl
load_stage 9_final.odb
read_corner_parasitics $out/9_final.spef
level_hook eco_constraints
set block [ord::get_db_block]
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min]

# The connections and place of every cell before the repair, to find the nets it touches.
proc net_state {net} {
    set state {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    return [lsort $state]
}
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set states [$net getName] [net_state $net]
        }
    }
    return $states
}
set before [net_states]

# The master of every cell before the repair; all others stay locked while new and resized ones move.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set masters [cell_masters]

# repair on extracted parasitics
set legal_range {}
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
    set legal_range [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
lassign $::env(ROUTE_ADJUSTMENTS) metal2 metal3 upper
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-Metal5 $upper
global_route -start_incremental

# ECO_REPAIRS names the repairs that a level's ECO makes, of wire_buffers, sram_buffers, drivers,
# design, setup, sizing and hold.
set repairs $::env(ECO_REPAIRS)
set wire_buffers 0
set sram_buffers 0

# drivers of long wires
# A routed net that detours round a macro leaves a small driver with the whole wire, and repair
# cannot rebuffer a net whose parasitics come from the extraction. Each such driver on a path
# within 0.2 ns of failing gets a buffer beside it. The buffers go in once incremental routing has
# started, since it routes only the nets that change after that.
if {"wire_buffers" in $repairs} {
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.2] {
        # the path's pins run back from the endpoint, so its clock tree starts at the launch clock pin
        foreach pin [[$path_end path] pins] {
            if {[regexp {/(A_|B_)?CLK$} [get_full_name $pin]]} {
                break
            }
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set net_name [get_full_name [$pin net]]
            set net [sta::sta_to_db_net [$pin net]]
            if {[dict exists $seen $net_name] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set seen $net_name 1
            sta::redirect_string_begin
            report_net -digits 4 $net_name
            set text [sta::redirect_string_end]
            if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
                error "no wire capacitance for $net_name"
            }
            set cell [get_property [$pin instance] ref_name]
            if {$wire < 0.06 || [regexp {_(8|16)$} $cell]} {
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            puts [format "%s drives %.1f fF of wire on %s" $cell [expr {$wire * 1000}] $net_name]
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -buffer_name wire_buffer -net_name wire_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr wire_buffers
        }
    }
}
puts "wire buffers: $wire_buffers"

# sram inputs
# An SRAM input's slew limit (0.595 ns at slow) holds at the pin, at the far end of its wire, where
# repair judges the driver. A net that runs 660 um from its buffer to bank 1's A_DIN[40] read
# 0.630 ns there, so every SRAM input over 0.5 ns gets a buffer beside it, on the logic side.
if {"sram_buffers" in $repairs} {
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set macro_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] <= 0.5} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set side [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 5000 : -5000}]
            puts [format "%s at %.3f ns gets a buffer" [get_full_name $pin] [get_property $pin slew_max]]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name sram_buffer -net_name sram_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + $side}]]]
            incr sram_buffers
        }
    }
}
puts "sram input buffers: $sram_buffers"

# the next size of a cell, or nothing where its name gives no size or none is larger
proc next_size {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        return ""
    }
    set larger {}
    foreach cell [get_lib_cells */${stem}*] {
        set suffix [string range [get_property $cell name] [string length $stem] end]
        if {[string is digit -strict $suffix] && $suffix > $size} {
            lappend larger $suffix
        }
    }
    if {![llength $larger]} {
        return ""
    }
    return $stem[lindex [lsort -integer $larger] 0]
}

# drivers over their capacitance limit
# Repair before routing judged loads on global-route parasitics, and a few port registers whose
# extracted nets read up to 319 fF passed sg13g2_sdfrbpq_1's limit of 0.3 pF. Each driver over its
# limit takes the next size of its own cell, which doubles the limit, until none is over.
set drivers_sized 0
if {"drivers" in $repairs} {
    for {set round 0} {$round < 3 && [sta::max_capacitance_violation_count]} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators -digits 4
        set text [sta::redirect_string_end]
        set over [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text]
        if {[llength $over] / 2 != [sta::max_capacitance_violation_count]} {
            error "read [expr {[llength $over] / 2}] capacitance violations of [sta::max_capacitance_violation_count]:\n$text"
        }
        foreach {line pin_name} $over {
            set inst [get_cells -of_objects [get_pins $pin_name]]
            set master [get_property $inst ref_name]
            set next [next_size $master]
            if {$next eq ""} {
                error "$master, which drives $pin_name over its limit, has no larger size"
            }
            puts "$pin_name: $master to $next"
            replace_cell $inst $next
            incr drivers_sized
        }
    }
}
puts "drivers sized for capacitance: $drivers_sized"
level_hook eco_clock

if {"design" in $repairs} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}

# setup repair by sizing alone
# Buffering on the routed top stopped with RSZ-0074, on a net whose global route reached one of
# its four pins, so there setup is repaired by sizing and pin swaps that keep every net.
if {"sizing" in $repairs} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
}
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin 0.03 -verbose
}

# legal rows for the new and resized cells
# Every other cell is locked, so that only those move. A resized cell that the floorplan placed
# by hand (FIRM) is legalized too and then keeps its status, since the legalizer leaves FIRM
# cells where they stand and a larger size would overlap its neighbour.
proc legalize_changed {masters legal_range} {
    set locked {}
    set firm {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            continue
        }
        set resized [expr {[dict get $masters $name] ne [[$inst getMaster] getName]}]
        if {!$resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {$resized && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
    }
    detailed_placement {*}$legal_range
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
}
legalize_changed $masters $legal_range

# the touched nets lose their wires and are routed again
proc route_touched {before route_arguments} {
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "nets to route again: $touched"
    global_route -end_incremental
    detailed_route {*}$route_arguments

    # antenna repair
    # A rerouted long net can break the rule again after its diode's route, so repair runs up to
    # three times. One round left the branch's detoured net10485 at a ratio of 237.
    for {set round 0} {$round < 3 && [repair_antennas sg13g2_antennanp]} {incr round} {
        detailed_route {*}$route_arguments
    }
    return $touched
}
set route_arguments [list -output_drc $out/reports/eco_drc.rpt -verbose 1]
# ECO_DROUTE_END_ITER bounds the router's passes, which here work on the rerouted nets and on the
# markers that the finish stage left.
if {$::env(ECO_DROUTE_END_ITER) ne ""} {
    lappend route_arguments -droute_end_iter $::env(ECO_DROUTE_END_ITER)
}
set touched [route_touched $before $route_arguments]

level_hook eco_route
set antenna_violations [check_antennas -report_file $out/reports/antennas_eco.txt]

# every net with two pins or more has a wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire after the ECO's routing: [lrange $unrouted 0 9]"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

# final views
save_stage 10_eco.odb
write_def $out/10_eco.def
write_verilog $out/10_eco.v
read_extracted_parasitics $out/10_eco.spef

# report
set markers 0
if {[file exists $out/reports/eco_drc.rpt]} {
    set report [open $out/reports/eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
set channel [open $out/reports/eco.txt w]
puts $channel "$level after the ECO, extracted parasitics"
puts $channel "repairs: $repairs"
puts $channel [format "before: setup at slow %.3f ns, hold %.3f ns" $setup_before $hold_before]
puts $channel [format "after:  setup at slow %.3f ns (tns %.3f ns), hold %.3f ns (tns %.3f ns)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
foreach corner $corners {
    puts $channel [format "hold at %s %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
if {[info exists ::eco_notes]} {
    puts $channel [join $::eco_notes \n]
}
puts $channel [format "slew and capacitance violations: %d, %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
puts $channel "wire buffers: $wire_buffers, sram input buffers: $sram_buffers, drivers sized: $drivers_sized, nets routed again: $touched, router violations: $markers, antenna violations: $antenna_violations"
close $channel
puts [exec cat $out/reports/eco.txt]
