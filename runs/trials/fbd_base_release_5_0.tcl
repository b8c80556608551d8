source runs/trials/fbd_base_straps_old.tcl

# The base levels' global placement up to release 5.0, without the routability-driven mode
set place_routability_target ""
