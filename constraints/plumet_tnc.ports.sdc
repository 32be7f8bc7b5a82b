# clk_dsp interface, south edge
set dsp_edge [at_mean_arrival clk_dsp]
set rx_inputs [get_ports {rx*_data[*] rx*_valid}]
set cor_outputs [get_ports {cor*_data[*] cor*_valid}]
set_input_delay {*}$dsp_edge -max 3.9 $rx_inputs
set_input_delay {*}$dsp_edge -min 0.0 $rx_inputs
set_output_delay {*}$dsp_edge -max 4.3 $cor_outputs
set_output_delay {*}$dsp_edge -min 0.0 $cor_outputs

# clk_ring interface, west edge
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 14.0 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in[*] ring_in_frame}]
set_output_delay {*}$ring_edge -max 14.0 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out[*] ring_out_frame}]

# clk_aux interfaces, north edge
foreach branch {0 1 2 3} {
    set aux_edge [at_mean_arrival clk_aux$branch]
    set_input_delay {*}$aux_edge -max 13.0 [get_ports "aux${branch}_data[*] aux${branch}_valid"]
    set_input_delay {*}$aux_edge -min 0.0 [get_ports "aux${branch}_data[*] aux${branch}_valid"]
}

# scan ports, west edge
# Chains 2b and 2b+1 run through branch b on clk_dsp and clk_aux<b>; 8 to 13 are the top's own.
set chain_clocks {clk_dsp clk_aux0 clk_dsp clk_aux1 clk_dsp clk_aux2 clk_dsp clk_aux3 clk_dsp clk_ring clk_aux0 clk_aux1 clk_aux2 clk_aux3}
foreach clock [lsort -unique $chain_clocks] {
    set bits [lsearch -all $chain_clocks $clock]
    set scan_edge [at_mean_arrival $clock]
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$scan_edge -max $budget [get_ports [lmap bit $bits {string cat "scan_in\[$bit\]"}]]
    set_input_delay {*}$scan_edge -min 0.0 [get_ports [lmap bit $bits {string cat "scan_in\[$bit\]"}]]
    set_output_delay {*}$scan_edge -max $budget [get_ports [lmap bit $bits {string cat "scan_out\[$bit\]"}]]
    set_output_delay {*}$scan_edge -min 0.0 [get_ports [lmap bit $bits {string cat "scan_out\[$bit\]"}]]
}

# reset
# rst_n asserts asynchronously and each domain releases it through its own synchronizer; the
# bound keeps the assertion within one clk_dsp period of the pin, and hold has no meaning for it.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The partitions keep 2.68 ns of the period from their rst_n ports, so the top bounds the path from
# the pin through the restart-hold gate to each port by the rest, 6.0 ns. The bound applies only
# while the partitions are hardened, since their pins are no endpoints in a flat netlist, where
# flat timing checks the share on its own.
set branch_resets {}
foreach branch [get_cells -quiet u_branch*] {
    if {![get_property $branch is_hierarchical]} {
        lappend branch_resets [get_pins [get_full_name $branch]/rst_n]
    }
}
if {[llength $branch_resets]} {
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n] -to $branch_resets
}

# clk_ring and clk_dsp crossings
# The ring node hands each register access to clk_dsp and its answer back by a request and
# acknowledge pair through two-flop synchronizers, and the data is stable while the request is
# held; the bound keeps each transfer within one clk_dsp period, and hold has no meaning across
# asynchronous clocks.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]

# clk_dsp into each partition's clk_aux domain
# The branch reset (clk_rst_ctrl's hold AND rst_n) asserts asynchronously and is released into
# clk_aux<b> through the branch's own reset synchronizer; the bound keeps it within one clk_dsp
# period, and hold has no meaning across asynchronous clocks.
foreach branch {0 1 2 3} {
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_aux$branch]
    set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_aux$branch]
}
