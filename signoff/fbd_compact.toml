include = ["signoff/fbd_compact.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_eco_faults.toml"]

[vars]
grade = "fbd"
level = "fbd_compact"
design_file = "design_eco.json"

# The kit's extra rules run on their own on the compact layout (make drc-extra COMPACT=1)
[decks]
extra_rules = false
