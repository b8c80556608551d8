include = ["signoff/fbd_2048.limits.toml", "signoff/fbd_modes.toml", "signoff/fbd_2048_faults.toml"]
design = "design_2048.json"

[vars]
grade = "fbd"
level = "fbd_2048"
power_case = "workload"

# The workload at delay 0 against the budget; -D power_case=workload_delay1 prices the run that reads M0 on every beat
[power]
workload = "case=$power_case"

[files]
synth = "build/fbd_2048/synth/fbd_2048.v"
def = "build/fbd_2048/final/fbd_2048.def"
gds = "build/fbd_2048/final/fbd_2048.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x8_c2_bm_bist"

# The kit's extra rules run on their own on the derivative's layout (make drc-extra PIXELS=2048)
[decks]
extra_rules = false
