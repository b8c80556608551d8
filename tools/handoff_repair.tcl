# The repair before detailed routing makes no cell moves of its own (-skip_cell_moves). In the derivative's seed 1
# those moves mirrored 12,253 cells and shifted 15,392 unheld cells along their rows after the tree was built, and
# without them the hand-off level's seeds 1 to 4 move at most 4.8% of the other cells with more setup slack on average.
set repair_extra_options {-skip_cell_moves}
