# dsp reset tree
# The tree starts at the synchronizer fixed at the partition's centre and reaches about 2,800 flops.
set reset_synchronizer {u_branch_ctrl/u_dsp_reset_sync/*}
source flow/scripts/reset_tree.tcl
