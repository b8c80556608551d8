source flow/settings_2048.tcl

# The layout tool's repair moves cells along late paths, for shorter wires after new logic and off the supply rails
# that sag most; -skip_cell_moves stops all three, to find which stage moves single cells by hundreds of microns
set repair_extra_options {-skip_cell_moves}
