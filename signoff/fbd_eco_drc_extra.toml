include = ["signoff/fbd_eco.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd_eco"

[vars]
grade = "fbd"
level = "fbd_eco"
design_file = "design_eco.json"

[decks]
extra_rules = true
