include = ["signoff/fbd.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd"

[vars]
grade = "fbd"
level = "fbd"
design_file = "design.json"

[decks]
extra_rules = true
