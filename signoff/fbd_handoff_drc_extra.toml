include = ["signoff/fbd_handoff.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml"]
name = "fbd_handoff"

[vars]
grade = "fbd"
level = "fbd_handoff"
design_file = "design_eco.json"

[decks]
extra_rules = true
