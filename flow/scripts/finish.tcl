set clock_tree_built 1
source flow/scripts/load.tcl
load_stage 8_global_route.odb
set block [ord::get_db_block]

# detailed route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $out/reports/route_drc.rpt -verbose 1]
# DROUTE_END_ITER bounds the router's passes where a level may end with violations to list.
if {$::env(DROUTE_END_ITER) ne ""} {
    lappend route_arguments -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_arguments

# antennas
# Where routed wires still break a ratio, diodes go in and the router runs once more. A rerouted
# net can break the rule again, so this repeats up to three times; one round left seven of the
# top's nets over the ratio in rebuild 5.
for {set round 0} {$round < 3 && [repair_antennas sg13g2_antennanp]} {incr round} {
    detailed_route {*}$route_arguments
}
set antenna_violations [check_antennas -report_file $out/reports/antennas_route.txt]

# fill
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

# port nets
# The scan stage joins each chain's input port to the tool's own net, and write_verilog writes no
# assign from an input port to a net of another name, so such nets take their port's name.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getName] eq [$bterm getName]} {
        continue
    }
    if {[$block findNet [$bterm getName]] ne "NULL"} {
        error "net [$net getName] of port [$bterm getName] cannot take the port's name"
    }
    puts "net [$net getName] renamed to its port [$bterm getName]"
    $net rename [$bterm getName]
}

# final views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v

# extracted timing
read_extracted_parasitics $out/9_final.spef

# report
set markers 0
if {[file exists $out/reports/route_drc.rpt]} {
    set report [open $out/reports/route_drc.rpt]
    set markers [regexp -all {violation type:} [read $report]]
    close $report
}
set channel [open $out/reports/final.txt w]
puts $channel "$level after detailed route and fill, extracted parasitics"
puts $channel [format "setup at slow %.3f ns (tns %.3f ns), hold at fast %.3f ns (tns %.3f ns)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
# The fanout count is left to sign-off: with fill and diodes in place it stops the tool (signal 11 in
# CheckFanouts).
puts $channel [format "slew and capacitance violations: %d, %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
puts $channel "router violations: $markers, antenna violations: $antenna_violations"
close $channel
puts [exec cat $out/reports/final.txt]
