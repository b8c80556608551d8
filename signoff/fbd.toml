include = ["signoff/fbd.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_faults.toml"]

[vars]
grade = "fbd"
level = "fbd"
design_file = "design.json"

# Power bound of release 1.1 for the workload run
[[goal]]
figure = "power_mw"
max = 48.0

# The kit's extra rules take about an hour at this size, and a release of over 10,000 cells leaves them out too.
# They run on their own on the routed GDS from signoff/fbd_drc_extra.toml (make drc-extra), and the run records keep the result.
[decks]
extra_rules = false
