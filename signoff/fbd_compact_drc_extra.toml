include = ["signoff/fbd_compact.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd_compact"

[vars]
grade = "fbd"
level = "fbd_compact"
design_file = "design_eco.json"

[decks]
extra_rules = true
