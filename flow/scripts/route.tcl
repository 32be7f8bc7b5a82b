set clock_tree_built 1
source flow/scripts/load.tcl
load_stage 7_cts.odb

# routing layers
# Crowding Metal2 slows detailed routing most, so global routing leaves it the most room where the
# level can afford it (ROUTE_ADJUSTMENTS for Metal2, Metal3 and the layers above).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
lassign $::env(ROUTE_ADJUSTMENTS) metal2 metal3 upper
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-Metal5 $upper

level_hook route_before

# legalizer range
# Repair buffers that land over a partition at the top must be moved out of it into the strip,
# which can lie farther than the legalizer's default range (DPL_MAX_DISPLACEMENT, in um).
set legal_range {}
if {$::env(DPL_MAX_DISPLACEMENT) ne ""} {
    set legal_range [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}

# global route
# Congestion is allowed here only so that overflow and timing can be reported; past the level's
# ROUTE_OVERFLOW_LIMIT the stage then stops without a database, and the congestion report beside
# the log shows where.
set congestion $out/reports/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
set congested_cells 0
if {[file exists $congestion]} {
    set report [open $congestion]
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $report]] {
        incr overflow $amount
        incr congested_cells
    }
    close $report
}
estimate_parasitics -global_routing
set setup_routed [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_routed [sta::worst_slack -min -corner fast]

# report
set channel [open $out/reports/global_route.txt w]
puts $channel "$level at global route, global-route parasitics"
puts $channel "overflow $overflow in $congested_cells congested gcells"
puts $channel [format "setup at slow %.3f ns (tns %.3f ns), hold at fast %.3f ns" $setup_routed $setup_tns $hold_routed]
flush $channel
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $out/reports/global_route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    >> $out/reports/global_route_paths.txt
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    close $channel
    puts [exec cat $out/reports/global_route.txt]
    error "global route overflows ($overflow), see $congestion"
}

# repair on global-route parasitics
# Long wires read worse here than the placement estimate, so slew, setup and hold are repaired
# again, and the nets that the legalizer moves are routed once more. The slew margin covers the
# SRAM data pins, whose limit is judged at the far end of the wire and not at the driver.
repair_design -max_wire_length 1000 -slew_margin 20
global_route -start_incremental
detailed_placement {*}$legal_range
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement {*}$legal_range
global_route -end_incremental
estimate_parasitics -global_routing
puts $channel [format "after repair: setup at slow %.3f ns (tns %.3f ns), hold at fast %.3f ns (tns %.3f ns)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
flush $channel

# antennas
# After jumpers and diodes in the same call, the checker can find no routing (ANT-0008), so its
# result here is only reported; the finish stage checks the detailed routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
if {[catch {check_antennas -report_file $out/reports/antennas_global_route.txt} message]} {
    puts $channel "antenna check at global route did not run: $message"
}
estimate_parasitics -global_routing
puts $channel [format "after antenna repair: setup at slow %.3f ns (tns %.3f ns), hold at fast %.3f ns (tns %.3f ns)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
# The fanout count is left to the final stage: after antenna repair it stops the tool (signal 11 in
# CheckFanouts).
puts $channel [format "slew and capacitance violations: %d, %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
close $channel
report_design_area
puts [exec cat $out/reports/global_route.txt]
save_stage 8_global_route.odb
