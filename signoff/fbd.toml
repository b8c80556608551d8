include = "signoff/fbd.limits.toml"
design = "design.json"

[files]
synth = "build/fbd/synth/fbd.v"
def = "build/fbd/final/fbd.def"
gds = "build/fbd/final/fbd.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fbd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the resets are asserted asynchronously and released through two-stage synchronizers"
