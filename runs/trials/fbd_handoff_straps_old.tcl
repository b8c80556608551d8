source runs/trials/fbd_handoff_cell_moves_seed1.tcl

# The TopMetal1 straps of the 115 MHz grade, 75.6 um from an offset of 20.0 um, with the same single VDD strap at 14.4 um
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 20.0
