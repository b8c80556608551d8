source flow/settings.tcl
open_stage pdn
set_dont_use $layout_dont_use
set db [ord::get_db]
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

# SPARE CELLS
# Groups of spare cells for metal-only ECOs go to tiles of the core, each at the centre of its tile's cells. A tile's
# share of the groups follows the cells that global placement put there and, with the weight spare_focus_share, the
# registers of the units named in spare_focus, so that the groups lie denser there. Their inputs are tied, their
# outputs stay open, and the flop stays off the clock tree and the scan chains.
if {$spare_groups > 0} {
    set dbu [$block getDefUnits]
    set tile [expr {round($spare_tile * $dbu)}]
    set tile_cells [dict create]
    set tile_focus [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [format "%03d %03d" [expr {($y - [$core yMin]) / $tile}] [expr {($x - [$core xMin]) / $tile}]]
        dict incr tile_cells $key
        dict incr tile_x $key $x
        dict incr tile_y $key $y
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $spare_focus {
            if {[string match $pattern $name]} {
                dict incr tile_focus $key
                break
            }
        }
    }
    set total_cells [tcl::mathop::+ {*}[dict values $tile_cells]]
    set total_focus [tcl::mathop::+ {*}[dict values $tile_focus]]
    set running 0.0
    set group 0
    set spares {}
    foreach key [lsort [dict keys $tile_cells]] {
        set cells [dict get $tile_cells $key]
        set focus [expr {[dict exists $tile_focus $key] ? [dict get $tile_focus $key] : 0}]
        set x [expr {[dict get $tile_x $key] / $cells}]
        set y [expr {[dict get $tile_y $key] / $cells}]
        set running [expr {$running + $spare_groups * ((1.0 - $spare_focus_share) * $cells / $total_cells \
            + $spare_focus_share * $focus / $total_focus)}]
        set in_tile 0
        while {$group < $spare_groups && $running >= $group + 0.5} {
            set cursor $x
            set group_y [expr {$y + $in_tile * round(15 * $dbu)}]
            set gate_pins {}
            set flop_pins {}
            foreach master $spare_masters {
                set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_[string map {sg13g2_ {}} $master]"]
                $inst setLocation $cursor $group_y
                $inst setPlacementStatus PLACED
                lappend spares $inst
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                        if {$master eq $spare_flop} {
                            lappend flop_pins $iterm
                        } else {
                            lappend gate_pins $iterm
                        }
                    }
                }
            }

            # The flop's reset is held high and its clock low. The high tie takes gate inputs up to its fanout, and
            # the rest go to low ties.
            set high_pins {}
            set low_pins {}
            foreach iterm $flop_pins {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
            set room [expr {$spare_tie_fanout - [llength $high_pins]}]
            lappend high_pins {*}[lrange $gate_pins 0 [expr {$room - 1}]]
            lappend low_pins {*}[lrange $gate_pins $room end]
            set ties [list $high_pins sg13g2_tiehi L_HI]
            for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
                lappend ties [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] sg13g2_tielo L_LO
            }
            set tie_index 0
            foreach {pins master output} $ties {
                set name "spare_${group}_tie$tie_index"
                set tie [odb::dbInst_create $block [$db findMaster $master] $name]
                $tie setLocation $cursor $group_y
                $tie setPlacementStatus PLACED
                lappend spares $tie
                set cursor [expr {$cursor + [[$tie getMaster] getWidth]}]
                set net [odb::dbNet_create $block $name]
                [$tie findITerm $output] connect $net
                foreach iterm $pins {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
                incr tie_index
            }
            incr group
            incr in_tile
        }
    }
    # Repair and later stages leave them as they are
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    puts "spare cells: $group groups, [llength $spares] cells"

    # The spare flops' clock pins are the only unclocked ones, and nothing else is left unconstrained
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops > $build_dir/place/check_spares.txt
    set gaps [read [open $build_dir/place/check_spares.txt]]
    if {[string trim $gaps] ne ""} {
        puts $gaps
        error "the spare cells leave timing gaps, see $build_dir/place/check_spares.txt"
    }
    check_setup -verbose -no_clock > $build_dir/place/unclocked.txt
    set unclocked [lmap line [lrange [split [string trim [read [open $build_dir/place/unclocked.txt]]] \n] 1 end] { string trim $line }]
    set spare_clocks [lmap inst $spares { if {[[$inst getMaster] getName] ne $spare_flop} continue; set _ "[$inst getName]/CLK" }]
    if {[lsort $unclocked] ne [lsort $spare_clocks]} {
        error "unclocked pins other than the spare flops' clocks, see $build_dir/place/unclocked.txt"
    }
}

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
