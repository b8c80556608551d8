source flow/settings_handoff.tcl

# The repair after the tree with its own cell moves stopped (-skip_cell_moves), which spread a third of the
# unheld cells in the derivative's seed 1
set repair_extra_options {-skip_cell_moves}
