# Ports other than rx and cor are registered on both sides of the partition edge, so each is one
# flop-to-flop hop of at most about 1.5 mm. The top holds about 1.2 mm of it (the strip to the
# branch's north edge) and the launching or capturing register, so it is given 5.2 ns and the
# branch keeps 8.68 - 0.26 - 5.2 = 3.22 ns for its last 0.3 mm and its own register.
# rx and cor go straight to the die's south pins and keep the chip's 3.9 ns in and 4.3 ns out.

set dsp_inputs [get_ports {run cfg_updates[*] sol_rd_en sol_rd_addr[*] tap_we tap_index[*] tap_data[*] tap_commit dly_int[*] dly_mu[*] dly_load}]
set dsp_outputs [get_ports {stopped ready sol_block sol_delay[*] sol_mu[*] sol_rd_data[*] sts_late sts_overflow}]
set aux_inputs [get_ports {aux_data[*] aux_valid}]
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set cor_outputs [get_ports {cor_data[*] cor_valid}]

# clk_dsp interface
set dsp_edge [at_mean_arrival clk_dsp]
set scan_outside [expr {$scan_share * [get_property [get_clocks clk_dsp] period]}]
set_input_delay {*}$dsp_edge -max 3.9 $rx_inputs
set_input_delay {*}$dsp_edge -min 0.0 $rx_inputs
set_output_delay {*}$dsp_edge -max 4.3 $cor_outputs
set_output_delay {*}$dsp_edge -min 0.0 $cor_outputs
set_input_delay {*}$dsp_edge -max $hop_outside $dsp_inputs
set_input_delay {*}$dsp_edge -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_edge -max $hop_outside $dsp_outputs
set_output_delay {*}$dsp_edge -min 0.0 $dsp_outputs
set_input_delay {*}$dsp_edge -max $scan_outside [get_ports {scan_in[0]}]
set_input_delay {*}$dsp_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$dsp_edge -max $scan_outside [get_ports {scan_out[0]}]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports {scan_out[0]}]

# clk_aux interface
set aux_edge [at_mean_arrival clk_aux]
set scan_outside [expr {$scan_share * [get_property [get_clocks clk_aux] period]}]
set_input_delay {*}$aux_edge -max $hop_outside $aux_inputs
set_input_delay {*}$aux_edge -min 0.0 $aux_inputs
set_input_delay {*}$aux_edge -max $scan_outside [get_ports {scan_in[1]}]
set_input_delay {*}$aux_edge -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$aux_edge -max $scan_outside [get_ports {scan_out[1]}]
set_output_delay {*}$aux_edge -min 0.0 [get_ports {scan_out[1]}]

# reset
# rst_n asserts asynchronously and each domain releases it through its own synchronizer, and hold
# has no meaning for it. The assertion must reach every flop within one clk_dsp period of the
# chip's pin; the top takes 6.0 ns of it to the partition's port, so the partition keeps 2.68 ns,
# its 2.2 ns share and the synchronizers' recovery time.
set_max_delay 2.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk_aux and clk_dsp crossings
# The aux FIFO's Gray pointers, its overflow flag and the aux reset release pass through two-flop
# synchronizers, and its data words are read only after a synchronized pointer; the bound keeps
# every bit of a pointer within one clk_dsp period, and hold has no meaning across asynchronous clocks.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_aux] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_aux] -to [get_clocks clk_dsp]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_aux]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_aux]
