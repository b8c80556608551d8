source flow/settings_handoff.tcl

# The repair with its own cell moves, as in the other levels, at seed 3
set repair_extra_options {}
set place_seed 3
