include = "signoff/tnc_branch.limits.toml"
design = "designs/tnc_branch.json"

[files]
synth = "build/flow/tnc_branch/1_synth.v"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tnc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnc_branch.shift.sdc"]
