source flow/settings.tcl
open_stage scan_swap

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and horizontal Metal5 straps both hang from the vertical TopMetal1 straps, which are the block's
# supply pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset
# A strap's offset counts from the core's west edge to its centre. A single strap of one net, such as one that feeds
# the rails of a wide strip ahead of the first strap of that net, is drawn once with the same width.
set core_west [expr {[[ord::get_db_core] xMin] / double([[ord::get_db_block] getDefUnits])}]
foreach {net centre} $topmetal1_extra_straps {
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -nets $net -number_of_straps 1 \
        -pitch $topmetal1_strap_pitch -offset [expr {$centre - $core_west}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on vertical Metal4; Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
