include = ["signoff/fbd_handoff.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_eco_faults.toml"]

[vars]
grade = "fbd"
level = "fbd_handoff"
design_file = "design_eco.json"

# The kit's extra rules run on their own on the hand-off layout (make drc-extra HANDOFF=1)
[decks]
extra_rules = false
