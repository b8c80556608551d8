source flow/settings_compact.tcl

# PLAN B
# The core at the upper end of the allowed aspect, as wide as the die bound lets it be at 1.6:1
set core_aspect 1.6
set core_width 1886.88
set core_height 1179.36
