source flow/settings.tcl
set clock_tree_built 1
set report $build_dir/final/eco_paths.txt

# The routed ECO layout with its extracted parasitics at both corners
read_corner_views
read_db $build_dir/final/$design.odb
read_sdc $sdc_func
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/${design}_$corner.spef
}

# Worst paths through the cells that the ECO and its repair added
set names [split [string trim [read [open $build_dir/hold/added.txt]]] \n]
set cells [get_cells [lmap name $names { string map {\\ {}} $name }]]
if {[llength $cells] != [llength $names]} {
    error "eco paths: [llength $names] cells listed, [llength $cells] found"
}
set pins [get_pins -of_objects $cells -filter "direction == output"]
set out [open $report w]
puts $out "ECO cells: [llength $cells]"
close $out
report_checks -path_delay max -corner slow -through $pins -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -through $pins -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -through $pins -digits 3 >> $report
report_checks -path_delay min -corner fast -through $pins -digits 3 >> $report
puts [read [open $report]]
