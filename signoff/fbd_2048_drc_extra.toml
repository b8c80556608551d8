include = ["signoff/fbd_2048.limits.toml", "signoff/fbd_modes.toml"]
name = "fbd_2048"
design = "design_2048.json"

[vars]
grade = "fbd"
level = "fbd_2048"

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

[decks]
extra_rules = true
