source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_dsp -period 8.68 [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
foreach branch {0 1 2 3} {
    create_clock -name clk_aux$branch -period 32.55 [get_ports clk_aux$branch]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: root gates follow their enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
set scan_share 0.5
source constraints/plumet_tnc.ports.sdc
