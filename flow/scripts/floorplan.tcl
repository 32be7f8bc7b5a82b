source flow/scripts/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $out/1_synth.v
link_design $level
read_constraints
set block [ord::get_db_block]

# synthesis buffers
# ABC's buffers are removed here and counted apart, so that area and cell counts are the logic's.
set abc_buffers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr abc_buffers
    }
}
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
puts "abc buffers: $abc_buffers"

# tie cells
# One tie cell for each load, placed beside it, so no tie net spans the partition.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
}

# measured area
# Scan replaces every flop by its scan twin, so its area is counted before the core is sized.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(dfrbpq?)_(\d)$} [$master getName] -> kind drive]} {
        incr flops
        set scan_extra [expr {$scan_extra + [master_area sg13g2_s${kind}_$drive] - $area}]
    }
}
set cell_area [expr {$cell_area + $scan_extra}]
puts [format "cells %.0f um2 (scan %.0f um2 on %d flops), macros %.0f um2" $cell_area $scan_extra $flops $macro_area]

source flow/$level/floorplan.tcl

# tracks
# Metal1 to Metal5 on the cells' grid (0.48 um across, 0.42 um up) instead of the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/$level/macros.tcl

report_design_area
save_stage 2_floorplan.odb
