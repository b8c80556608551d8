source tools/trials/fbd_handoff_no_cell_moves.tcl

set place_seed 2
