source flow/settings.tcl
open_stage pdn
set_dont_use $layout_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/place

# CHECKS BEFORE PLACEMENT
# Every macro stays where the floorplan put it, inside the core and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build_dir/place/check_setup.txt
set gaps [read [open $build_dir/place/check_setup.txt]]
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave gaps, see $build_dir/place/check_setup.txt"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/place/global.txt
report_tns -digits 3 >> $build_dir/place/global.txt
report_worst_slack -min -digits 3 >> $build_dir/place/global.txt

# REPAIR AND LEGALIZATION
buffer_ports
repair_design
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/place/timing.txt
report_tns -digits 3 >> $build_dir/place/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/place/timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/place/timing.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $build_dir/place/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/electrical.txt
report_design_area > $build_dir/place/area.txt

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    error "$unpowered supply pins are unconnected"
}

save_stage place
write_verilog $build_dir/place/$design.v
