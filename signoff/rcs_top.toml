include = "signoff/rcs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rcs_top_capture.sdc"]
