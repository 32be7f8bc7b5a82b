source flow/scripts/load.tcl
load_stage 4_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/$level/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage 5_pdn.odb
