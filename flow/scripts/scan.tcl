source flow/scripts/load.tcl
load_stage 3_pins.odb

# scan flops
# Flops are replaced here, before the power grid, because scan_replace fails on a database with a grid.
# The chains are stitched after global placement, in the order the cells then stand.
set_dft_config -clock_mixing no_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
        if {[string match sg13g2_s* $master]} {
            incr scan
        } else {
            incr plain
        }
    }
}
puts "scan flops: $scan, flops left without scan: $plain"
if {$plain} {
    error "$plain flops were not replaced by scan flops"
}
save_stage 4_scan.odb
