include = "signoff/plumet_tnc.limits.toml"
design = "designs/plumet_tnc.json"

[files]
synth = "build/flow/plumet_tnc/1_synth.v"
odb = "build/flow/plumet_tnc/10_eco.odb"
gds = "build/flow/plumet_tnc/10_eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, onto the RTL's scan ports"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.request_toggle", "u_ring_node.dsp_alive"]
reason = "the ring's request and acknowledge toggles and the dsp domain's alive flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rst_ctrl.u_dsp_reset.meta", "u_clk_rst_ctrl.u_dsp_reset.sync", "u_clk_rst_ctrl.u_ring_reset.meta", "u_clk_rst_ctrl.u_ring_reset.sync"]
modes = ["func"]
reason = "rst_n asserts asynchronously and the top's clk_dsp and clk_ring domains release it through their own reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold", "u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
to = ["u_ring_node.read_capture", "u_ring_node.access_write_data", "u_ring_node.access_write", "u_ring_node.access_address"]
reason = "a ring access's address, data and direction and its read result are held while the request or acknowledge toggle crosses, and captured only after it has"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_clk_rst_ctrl.gen_branch[*].hold_released"]
to = ["u_branch*.rst_n"]
reason = "a partition's reset (rst_n and its restart hold) asserts asynchronously and is released inside the partition through its own synchronizers, which the partition's sign-off checks"

[[mode]]
name = "func"
sdc = ["constraints/plumet_tnc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plumet_tnc.shift.sdc"]

# the hardened partition, from the views of the routed branch
[[macro]]
name = "tnc_branch"
lef = "build/flow/tnc_branch/abstract/tnc_branch.lef"
gds = "build/flow/tnc_branch/10_eco.gds"
lib = { slow = "build/flow/tnc_branch/abstract/tnc_branch_slow.lib", typical = "build/flow/tnc_branch/abstract/tnc_branch_typ.lib", fast = "build/flow/tnc_branch/abstract/tnc_branch_fast.lib" }
model = ["rtl/branch/tnc_branch.v"]

# ports
# Scan ports are timed at half their clock's period in either mode.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In shift mode the aux and ring ports keep their functional budgets.
[[timing.port]]
name = "aux*"
modes = ["shift"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# In shift the tester changes rst_n 10 to 20 ns after the shift clocks' edge at the registers.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10
