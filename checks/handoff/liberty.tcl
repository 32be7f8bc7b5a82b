set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
source checks/handoff/libraries.tcl
source checks/handoff/database.tcl

# one corner in this session
# With several corners loaded, write_timing_model takes the first corner's delays for every view.
read_corner_libraries $corner [expr {$level eq "plumet_tnc"}]
read_final_database $::env(HANDOFF_DATABASE) $level
read_parasitics $out/${level}_$corner.spef

# functional constraints, as for the partition's own views
# The view leaves out the driving cell, which the model would count into every arc.
set ::writing_views 1
set ::clock_tree_built 1
source constraints/$level.func.sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib.part
file rename -force $out/${level}_$corner.lib.part $out/${level}_$corner.lib
puts "HANDOFF liberty $level $corner done"
