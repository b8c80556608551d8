include = ["signoff/fbd_eco.limits.toml", "signoff/fbd_common.toml", "signoff/fbd_modes.toml", "signoff/fbd_eco_faults.toml"]

[vars]
grade = "fbd"
level = "fbd_eco"
design_file = "design_eco.json"

# Release 2.0's recorded 44.485 mW less the 0.5 mW that the M3 write skip is to save
[[goal]]
figure = "power_mw"
max = 44.0

# The kit's extra rules run on their own on the ECO layout (make drc-extra ECO=1)
[decks]
extra_rules = false

# The ECO starts from the base's final database and changes no port, pin, outline or placed cell of it
[frozen]
start = "build/fbd/final/fbd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_label.next_raw*", "u_label.current_read*", "u_label.current_raw*", "u_label.north_*"]
reason = "the 28 new registers of the write skip join the clock tree's leaves; fill under the new cells goes and the rest keeps its names and places"
