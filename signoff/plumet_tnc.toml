include = "signoff/plumet_tnc.limits.toml"
design = "designs/plumet_tnc.json"

[files]
synth = "build/flow/plumet_tnc/1_synth.v"
odb = "build/flow/plumet_tnc/9_final.odb"
gds = "build/flow/plumet_tnc/9_final.gds"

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

[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10
