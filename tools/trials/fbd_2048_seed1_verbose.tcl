source runs/trials/fbd_2048_seed1.tcl

# The same repair with its progress printed step by step, to find the step that moves the cells
set repair_extra_options {-verbose}
