# The views leave out the driving cell, which the model would count into every arc.
set ::writing_views 1
set stage $::env(ABSTRACT_STAGE)
if {$stage ne "6_place"} {
    set ::clock_tree_built 1
}
source flow/scripts/load.tcl
load_stage $stage.odb
set corner [lindex $corners 0]

# parasitics
# A routed block is read with its extracted wires, an unrouted one with estimates.
if {[file exists $out/$stage.spef]} {
    read_corner_parasitics $out/$stage.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
