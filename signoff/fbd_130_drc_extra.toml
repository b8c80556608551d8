include = ["signoff/fbd_130.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd_130"

[vars]
grade = "fbd_130"
level = "fbd_130"
design_file = "design_130.json"

[decks]
extra_rules = true
