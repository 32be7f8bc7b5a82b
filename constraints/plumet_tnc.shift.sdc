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
# In shift every asynchronous reset of both levels follows rst_n through the synchronizers' bypass,
# and the tester drives rst_n as a scan input, in step with the shift clocks. The functional bound
# from the port constraints is lifted, and rst_n is timed against each shift clock, so recovery and
# removal are checked at every flop against the propagated clocks.
unset_path_exceptions -setup -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]

# The tester changes rst_n between a quarter and a half of the 40 ns shift cycle after the shift
# clocks' rising edge at the registers, so a change stays 10 ns clear of the edge that it is
# removed against and meets the next edge within the scan inputs' 20 ns.
set reset_shift_clocks {clk_dsp clk_ring clk_aux0 clk_aux1 clk_aux2 clk_aux3}
set reset_add {}
foreach clock $reset_shift_clocks {
    set reset_edge [at_mean_arrival $clock]
    set_input_delay {*}$reset_edge -max 20.0 {*}$reset_add [get_ports rst_n]
    set_input_delay {*}$reset_edge -min 10.0 -add_delay [get_ports rst_n]
    set reset_add -add_delay
}

# rst_n seen from another shift clock
# Each flop's reset is timed against rst_n's delay for the flop's own clock above. The same change
# counted from another shift clock is a crossing between the clocks, which keeps the bound of one
# shift period, and hold has no meaning for it. Where the partitions are timed by their models,
# their rst_n ports take setup arcs against both of their clocks, and flat timing checks the flops
# behind them, so the ports get the same bound.
set partition_resets {}
foreach pin [get_pins -quiet u_branch*/rst_n] {
    if {![$pin is_hierarchical]} {
        lappend partition_resets $pin
    }
}
foreach clock $reset_shift_clocks {
    set others [lsearch -all -inline -not -exact $reset_shift_clocks $clock]
    set reset_pins [concat [all_registers -async_pins -clock [get_clocks $others]] $partition_resets]
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $clock] -to $reset_pins
    set_false_path -hold -from [get_clocks $clock] -to $reset_pins
}
