design = "$design_file"

[files]
synth = "build/$level/synth/fbd.v"
def = "build/$level/final/fbd.def"
gds = "build/$level/final/fbd.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
