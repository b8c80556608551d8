source flow/settings.tcl
set clock_tree_built 1
open_corner_stage eco
set_dont_use $layout_dont_use
file mkdir $build_dir/hold
file delete $build_dir/hold/congestion.rpt $build_dir/hold/drc.rpt
time_scan_paths

# EXTRACTED PARASITICS
extract_corner_parasitics $build_dir/hold/routed
report_worst_slack -max -digits 3 > $build_dir/hold/before.txt
report_tns -digits 3 >> $build_dir/hold/before.txt
report_worst_slack -min -digits 3 >> $build_dir/hold/before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/hold/before.txt

# Cells and nets of the base database stay as they are: the repair sizes and buffers only what the change added
set block [ord::get_db_block]
set added {}
set in [open $build_dir/eco/added.txt]
while {[gets $in name] >= 0} {
    dict set added $name 1
}
close $in
set kept 0
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {![dict exists $added [$inst getName]]} {
        set_dont_touch [sta::db_to_sta_inst $inst]
        incr kept
    }
}
set base_nets {}
set in [open $build_dir/eco/base_nets.txt]
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        set_dont_touch [sta::db_to_sta_net $net]
        dict set base_nets $name 1
    }
}
close $in
foreach net [$block getNets] {
    set pins([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
# Pins of base cells on base nets must stay there. Those that the ECO put on its own nets may be buffered.
set base_pins {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [dict exists $base_nets [$net getName]]} {
                dict set base_pins [$iterm getName] [$net getName]
            }
        }
    }
}
puts "eco repair: $kept base cells kept, [dict size $added] cells open to repair"

# REPAIR
# Base cells are locked for the repair too, whose own cell moves would otherwise shift cells without pins such as decaps
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent

# PLACE THE NEW CELLS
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
puts "eco repair: cells added or resized: $changed"
set changed_pins {}
dict for {name net} $base_pins {
    set iterm [$block findITerm $name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        lappend changed_pins $name
    }
}
if {[llength $changed_pins]} {
    error "eco repair: the repair moved base pins to other nets: [lrange $changed_pins 0 9]"
}
set out [open $build_dir/hold/added.txt w]
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] || [dict exists $added [$inst getName]]} {
        puts $out [$inst getName]
    }
}
close $out

# INCREMENTAL ROUTE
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
puts "eco repair: nets routed again: $touched"
global_route -end_incremental -congestion_report_file $build_dir/hold/congestion.rpt
set overflow [marker_count $build_dir/hold/congestion.rpt]
if {$overflow > 0} {
    error "eco repair: incremental global route leaves $overflow overflowing gcells, see $build_dir/hold/congestion.rpt"
}
detailed_route -output_drc $build_dir/hold/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [marker_count $build_dir/hold/drc.rpt]
set antennas [check_antennas -report_file $build_dir/hold/antenna.txt]

# FILL
# The base's fill comes back, with its names and places, wherever no new cell took its sites. The finish stage
# fills what is left.
set dbu [$block getDefUnits]
set taken {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] || [dict exists $added [$inst getName]]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
set dropped 0
set in [open $build_dir/eco/fillers.txt]
while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set lib_master [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$lib_master getWidth]}]
    set y_max [expr {$y + [$lib_master getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set free 0
            break
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $in
global_connect
puts "eco repair: base fill restored $restored, under new cells $dropped"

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
