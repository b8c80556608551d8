source flow/settings_handoff.tcl

set place_seed 4
