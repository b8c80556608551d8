include = ["signoff/fbd.limits.toml", "signoff/fbd_common.toml"]
name = "fbd"

[vars]
grade = "fbd"
design_file = "design.json"

[decks]
extra_rules = true
