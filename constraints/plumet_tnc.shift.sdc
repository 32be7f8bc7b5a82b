source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
foreach branch {0 1 2 3} {
    create_clock -name clk_aux$branch -period 40.0 [get_ports clk_aux$branch]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: root gates are open and every asynchronous reset follows rst_n.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
set scan_share 0.5
source constraints/plumet_tnc.ports.sdc

# reset in shift
# Here rst_n reaches every flop of both levels without a synchronizer, and the tester changes it
# only between whole shift cycles, so its bound is one 40 ns shift period instead of the
# functional clk_dsp period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
