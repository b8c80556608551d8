# The base levels' TopMetal1 straps up to release 5.0: 75.6 um from an offset of 20.0 um, no single strap
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 20.0
set topmetal1_extra_straps {}
