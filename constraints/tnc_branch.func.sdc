source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_dsp -period 8.68 [get_ports clk_dsp]
create_clock -name clk_aux -period 32.55 [get_ports clk_aux]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: the scan muxes select data and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
set hop_outside 5.2
set scan_share 0.5
source constraints/tnc_branch.ports.sdc
