include = ["signoff/fbd_130_eco.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_eco_faults.toml"]

[vars]
grade = "fbd_130"
level = "fbd_130_eco"
design_file = "design_130_eco.json"

# Release 2.0's recorded 49.886 mW less the 0.5 mW that the M3 write skip is to save
[[goal]]
figure = "power_mw"
max = 49.4

# The kit's extra rules run on their own on the ECO layout (make drc-extra ECO=1)
[decks]
extra_rules = false

# The ECO starts from the base's final database and changes no port, pin, outline or placed cell of it
[frozen]
start = "build/fbd_130/final/fbd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_label.next_raw*", "u_label.current_read*", "u_label.current_raw*", "u_label.north_*"]
reason = "the 28 new registers of the write skip join the clock tree's leaves; fill under the new cells goes and the rest keeps its names and places"
