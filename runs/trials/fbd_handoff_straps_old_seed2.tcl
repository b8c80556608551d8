source runs/trials/fbd_handoff_straps_old.tcl

set place_seed 2
