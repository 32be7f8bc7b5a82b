source flow/scripts/load.tcl
load_stage 6_place.odb
write_def $out/pictures/$level.def
