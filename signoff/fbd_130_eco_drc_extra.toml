include = ["signoff/fbd_130_eco.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd_130_eco"

[vars]
grade = "fbd_130"
level = "fbd_130_eco"
design_file = "design_130_eco.json"

[decks]
extra_rules = true
