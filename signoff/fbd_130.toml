include = ["signoff/fbd_130.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_faults.toml"]

[vars]
grade = "fbd_130"
level = "fbd_130"
design_file = "design_130.json"

# The release 1.1 power bound scaled by 130/115, for the workload run at 7.69 ns
[[goal]]
figure = "power_mw"
max = 54.0

# The kit's extra rules run on their own, as for the 115 MHz grade (make drc-extra GRADE=130)
[decks]
extra_rules = false
