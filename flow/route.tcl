source flow/settings.tcl
set clock_tree_built 1
open_corner_stage cts
set_dont_use $layout_dont_use
file mkdir $build_dir/route
# The router writes its reports only when it finds something, so old ones must not stand
file delete $build_dir/route/congestion.rpt $build_dir/route/congestion_repair.rpt $build_dir/route/drc.rpt
time_scan_paths

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route/route.guide -congestion_report_file $build_dir/route/congestion.rpt \
    -allow_congestion -verbose

# A route with overflow is not worth detailing; the congestion report shows where it lies
set overflow [marker_count $build_dir/route/congestion.rpt]
puts "global route overflow: $overflow"
if {$overflow > 0} {
    error "global route leaves $overflow overflowing gcells, see $build_dir/route/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $build_dir/route/global.txt
report_tns -digits 3 >> $build_dir/route/global.txt
report_worst_slack -min -digits 3 >> $build_dir/route/global.txt

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}$repair_extra_options
global_connect
detailed_placement
check_placement

# An incremental route leaves the repaired nets where they first fall; a full route costs seconds here and clears them
global_route -guide_file $build_dir/route/route.guide -congestion_report_file $build_dir/route/congestion_repair.rpt \
    -allow_congestion
set overflow [marker_count $build_dir/route/congestion_repair.rpt]
if {$overflow > 0} {
    error "global route after repair leaves $overflow overflowing gcells, see $build_dir/route/congestion_repair.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $build_dir/route/global.txt
report_tns -digits 3 >> $build_dir/route/global.txt
report_worst_slack -min -digits 3 >> $build_dir/route/global.txt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas -report_file $build_dir/route/antenna_global.txt

# DECAP
source flow/decap.tcl

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [marker_count $build_dir/route/drc.rpt]
set antennas [check_antennas -report_file $build_dir/route/antenna.txt]

# The database and DEF are written before extraction, which drops the router's patches
save_stage route

# REPORTS
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route/$design.spef
read_spef $build_dir/route/$design.spef
report_worst_slack -max -digits 3 > $build_dir/route/timing.txt
report_tns -digits 3 >> $build_dir/route/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/route/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build_dir/route/timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/route/timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $build_dir/route/worst_path.txt
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap fanout} >> $build_dir/route/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.txt
report_design_area > $build_dir/route/area.txt
write_stage_summary route $overflow $violations $antennas
