source flow/settings_2048.tcl

# The repair also rebuilds cones of logic and swaps pins; -skip_pin_swap stops both, to see whether the single
# inverters that move by hundreds of microns in the clock tree stage come from the rebuilt cones
set repair_extra_options {-skip_pin_swap}
