# The views leave out the driving cell, which the model would count into every arc.
set ::writing_views 1
source flow/scripts/load.tcl
load_stage 6_place.odb
estimate_parasitics -placement
set corner [lindex $corners 0]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
