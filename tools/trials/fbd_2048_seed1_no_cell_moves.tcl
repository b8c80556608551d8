source runs/trials/fbd_2048_seed1.tcl

# Seed 1 spread a third of the unheld cells in the clock tree stage's repair, with 12,253 cells mirrored and most
# moves a few sites along their rows; -skip_cell_moves stops the repair's own cell moves, to see whether they do it
set repair_extra_options {-skip_cell_moves}
