# dsp reset tree
# The tree starts at the synchronizer fixed at the strip's centre and reaches about 5,900 flops of
# the top and the partitions' reset gates.
set reset_synchronizer {u_clk_rst_ctrl/u_dsp_reset/*}
source flow/scripts/reset_tree.tcl
