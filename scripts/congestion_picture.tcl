source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

# GLOBAL ROUTE
# The flow's layers and adjustments, so that the map shows the capacity that the router was given
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)

# MAPS
set die [ord::get_die_area]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $die -resolution 3.0 $::env(CONGESTION_PNG)
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $die -resolution 3.0 $::env(DENSITY_PNG)
exit
