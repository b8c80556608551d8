source flow/settings.tcl
set clock_tree_built 1
open_corner_stage hold
file mkdir $build_dir/final
file delete $build_dir/final/drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
if {$spare_groups > 0} {
    check_spare_reach
}

# CHECKS
drt::check_drc -output_file $build_dir/final/drc.rpt
set violations [marker_count $build_dir/final/drc.rpt]
set antennas [check_antennas -report_file $build_dir/final/antenna.txt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# DATABASE AND NETLIST
# The database and DEF are written before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final/$design.v
write_sdc $build_dir/final/$design.sdc

# PARASITICS
extract_corner_parasitics $build_dir/final/$design

# REPORTS
report_worst_slack -max -digits 3 > $build_dir/final/timing.txt
report_tns -digits 3 >> $build_dir/final/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/final/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build_dir/final/timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/final/timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $build_dir/final/worst_path.txt
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap fanout} >> $build_dir/final/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/electrical.txt
report_design_area > $build_dir/final/area.txt
write_stage_summary final - $violations $antennas
