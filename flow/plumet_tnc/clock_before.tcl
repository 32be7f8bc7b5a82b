# partition clock buffers
# A root gate comes in one strength only, and it drove the partition's clk_dsp pin of 0.171 pF at
# slow in 0.92 to 1.03 ns. That made the partitions the tree's latest sinks, and the tree builder
# then put delay chains of up to 2.3 ns ahead of every other subtree. Each partition pin gets a
# strong buffer beside its gate before the tree is built, so that the tree balances against the
# faster path.
foreach index {0 1 2 3} {
    set gate [$block findInst "u_clk_rst_ctrl/gen_branch\\\[$index\\\].u_root_gate/u_gate"]
    if {$gate eq "NULL"} {
        error "no root gate for u_branch$index"
    }
    lassign [$gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_branch$index/clk_dsp] \
        -buffer_name clkbuf_partition$index -net_name clknet_partition$index \
        -location [list [ord::dbu_to_microns [expr {$gate_x - [ord::microns_to_dbu 12]}]] [ord::dbu_to_microns $gate_y]]
}
