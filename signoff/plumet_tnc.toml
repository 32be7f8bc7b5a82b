include = "signoff/plumet_tnc.limits.toml"
design = "designs/plumet_tnc.json"

[files]
synth = "build/flow/plumet_tnc/1_synth.v"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/plumet_tnc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plumet_tnc.shift.sdc"]
