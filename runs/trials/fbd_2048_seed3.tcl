source flow/settings_2048.tcl

set place_seed 3
