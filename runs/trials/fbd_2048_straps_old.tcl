source flow/settings_2048.tcl

# The TopMetal1 straps of the other levels, 75.6 um apart from offset 20.0, against the gcell-aligned ones
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 20.0
