set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

# GLOBAL ROUTE
# The flow's layers and adjustments, so that the map shows the capacity that the router was given
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $::env(ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORT)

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
