source flow/settings.tcl
set clock_tree_built 1
open_corner_stage route
set_dont_use $layout_dont_use
file mkdir $build_dir/hold
# The router writes its reports only when it finds something, so old ones must not stand
file delete $build_dir/hold/congestion.rpt $build_dir/hold/drc.rpt
time_scan_paths

# EXTRACTED PARASITICS
extract_corner_parasitics $build_dir/hold/routed
report_worst_slack -max -digits 3 > $build_dir/hold/before.txt
report_tns -digits 3 >> $build_dir/hold/before.txt
report_worst_slack -min -digits 3 >> $build_dir/hold/before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/hold/before.txt

# Each cell's master and place, so that the repair's new and changed cells can be told from the rest
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    set pins([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# REPAIR
# Setup first, on the extracted wires that routing left, and then hold, which keeps the setup margin
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent

# PLACE THE NEW CELLS
# Cells that kept their master are locked, so that the legalizer moves only the new and resized ones.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex $before($name) 2]
    }
}
check_placement
puts "cells added or resized by the repair: $changed"

# INCREMENTAL ROUTE
# Nets with a new, resized or moved cell, or with other pins than before, lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
    set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set redo [expr {![info exists pins([$net getName])] || $pins([$net getName]) ne $now}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set redo 1
        }
    }
    if {$redo && ![$net isSpecial]} {
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "nets routed again: $touched"
global_route -end_incremental -congestion_report_file $build_dir/hold/congestion.rpt
set overflow [marker_count $build_dir/hold/congestion.rpt]
if {$overflow > 0} {
    error "incremental global route leaves $overflow overflowing gcells, see $build_dir/hold/congestion.rpt"
}
detailed_route -output_drc $build_dir/hold/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [marker_count $build_dir/hold/drc.rpt]
set antennas [check_antennas -report_file $build_dir/hold/antenna.txt]

# The database and DEF are written before extraction, which drops the router's patches
save_stage hold

# REPORTS
extract_corner_parasitics $build_dir/hold/$design
report_worst_slack -max -digits 3 > $build_dir/hold/timing.txt
report_tns -digits 3 >> $build_dir/hold/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/hold/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build_dir/hold/timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/hold/timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $build_dir/hold/worst_path.txt
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap fanout} >> $build_dir/hold/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/hold/electrical.txt
report_design_area > $build_dir/hold/area.txt
write_stage_summary hold - $violations $antennas
