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

# SYNCHRONIZERS
# Placed by timing alone, a synchronizer's second stage can drift towards the loads of its output, and the placer's
# repair then buffers the net between the stages, which eats into the settling time. So that net is kept from repair
# while the cells are placed, and the second stage goes beside the first before legalization.
set synchronizer_nets {}
if {$synchronizer_adjacent} {
    foreach inst [$block getInsts] {
        if {[string match $synchronizer_first_stage [string map {\\ {}} [$inst getName]]]} {
            set net [[$inst findITerm Q] getNet]
            $net setDoNotTouch 1
            lappend synchronizer_nets $net
        }
    }
}

# GLOBAL PLACEMENT
# A level may have the placer spread cells where routes crowd, aiming at a share of the routing capacity
set routability {}
if {$place_routability_target ne ""} {
    set routability [list -routability_driven -routability_target_rc_metric $place_routability_target]
    if {$place_routability_max_density ne ""} {
        lappend routability -routability_max_density $place_routability_max_density
    }
}
if {$place_overflow ne ""} {
    lappend routability -overflow $place_overflow
}
if {$place_seed ne ""} {
    lappend routability -random_seed $place_seed
}
foreach {pattern sites} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}
global_placement -timing_driven -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right {*}$routability

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/place/global.txt
report_tns -digits 3 >> $build_dir/place/global.txt
report_worst_slack -min -digits 3 >> $build_dir/place/global.txt

foreach net $synchronizer_nets {
    set seconds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set first [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend seconds [$iterm getInst]
        }
    }
    if {[llength $seconds] != 1} {
        error "synchronizer net [$net getName] drives [llength $seconds] second stages"
    }
    lassign [$first getLocation] x y
    [lindex $seconds 0] setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
}

# CAPTURE REGISTERS
# SRAM read data arrive late in the cycle, and the placer pulls a capture register up to a macro's width towards its
# loads. A level may instead move each one to the free place nearest its pin in the rows beyond the halo, and leave the
# rest to legalization.
if {$capture_at_pins} {
    set repeaters [repeater_masters]
    set halo [expr {round($macro_halo * [$block getDefUnits])}]

    # Each row's stretches that no blockage covers, as {row {x1 x2 ...}}
    set free_rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set stretches [list [list [$row_box xMin] [$row_box xMax]]]
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {[$blocked yMin] >= [$row_box yMax] || [$blocked yMax] <= [$row_box yMin]} {
                continue
            }
            set left {}
            foreach stretch $stretches {
                lassign $stretch x1 x2
                if {[$blocked xMin] > $x1} {
                    lappend left [list $x1 [expr {min($x2, [$blocked xMin])}]]
                }
                if {[$blocked xMax] < $x2} {
                    lappend left [list [expr {max($x1, [$blocked xMax])}] $x2]
                }
            }
            set stretches $left
        }
        lappend free_rows [list $row $stretches]
    }

    set moved 0
    foreach macro $macros {
        set box [$macro getBBox]
        foreach capture [capture_registers $macro $repeaters] {
            lassign $capture iterm register
            lassign [pin_place $iterm] pin_x pin_y
            set width [[$register getMaster] getWidth]
            set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
            set best {}
            foreach free_row $free_rows {
                lassign $free_row row stretches
                set row_box [$row getBBox]
                if {$below} {
                    set gap [expr {[$box yMin] - $halo - [$row_box yMax]}]
                } else {
                    set gap [expr {[$row_box yMin] - [$box yMax] - $halo}]
                }
                if {$gap < 0 || ($best ne "" && $gap >= [lindex $best 0])} {
                    continue
                }
                set site [$row getSpacing]
                foreach stretch $stretches {
                    lassign $stretch x1 x2
                    # On the row's sites, inside the stretch
                    set x1 [expr {[$row_box xMin] + ($x1 - [$row_box xMin] + $site - 1) / $site * $site}]
                    set x [expr {min(max($pin_x - $width / 2, $x1), $x2 - $width)}]
                    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
                    if {$x < $x1} {
                        continue
                    }
                    set distance [expr {$gap + abs($x + $width / 2 - $pin_x)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x [$row_box yMin] [$row getOrient]]
                    }
                }
            }
            if {$best eq ""} {
                error "no free row in front of [$macro getName]/[[$iterm getMTerm] getName]"
            }
            lassign $best distance x y orient
            $register setOrient $orient
            $register setLocation $x $y
            incr moved
        }
    }
    puts "capture registers: $moved moved in front of their SRAM pins"
}

# SPARE CELLS
# Groups of spare cells for metal-only ECOs. One group stands at the centre of the cells of every coarse tile that
# holds enough of them, so that the pool covers the standard-cell area. The rest are shared equally among the units
# named in spare_focus and go to fine tiles in proportion to each unit's registers there, so that the pool is denser
# where those units lie. Inputs are tied, outputs stay open, and the flop stays off the clock tree and the scan chains.
proc spare_group {group x y} {
    global block db spare_masters spare_flop spare_tie_fanout
    set cursor $x
    set cells {}
    set gate_pins {}
    set flop_pins {}
    foreach master $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_[string map {sg13g2_ {}} $master]"]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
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

    # The flop's reset is held high and its clock low. The high tie takes gate inputs up to its fanout, and the rest
    # go to low ties.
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
    set index 0
    foreach {pins master output} $ties {
        set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_tie$index"]
        $tie setLocation $cursor $y
        $tie setPlacementStatus PLACED
        lappend cells $tie
        set cursor [expr {$cursor + [[$tie getMaster] getWidth]}]
        # A net may not share a cell's name, or the netlist declares one name twice
        set net_name "spare_${group}_tie${index}_net"
        if {[$block findInst $net_name] ne "NULL"} {
            error "spare net $net_name has the name of a cell"
        }
        set net [odb::dbNet_create $block $net_name]
        [$tie findITerm $output] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
    return $cells
}

if {$spare_groups > 0} {
    set dbu [$block getDefUnits]
    set cover_tile [expr {round($spare_cover_tile * $dbu)}]
    set focus_tile [expr {round($spare_focus_tile * $dbu)}]
    set cover [dict create]
    set focus [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [format "%03d %03d" [expr {($y - [$core yMin]) / $cover_tile}] [expr {($x - [$core xMin]) / $cover_tile}]]
        dict update cover $key tile {
            lassign [expr {[info exists tile] ? $tile : {0 0 0}}] count sum_x sum_y
            set tile [list [incr count] [incr sum_x $x] [incr sum_y $y]]
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern [dict keys $spare_focus] {
            if {[string match $pattern $name]} {
                set key [format "%s %03d %03d" $pattern [expr {($y - [$core yMin]) / $focus_tile}] [expr {($x - [$core xMin]) / $focus_tile}]]
                dict update focus $key tile {
                    lassign [expr {[info exists tile] ? $tile : {0 0 0}}] count sum_x sum_y
                    set tile [list [incr count] [incr sum_x $x] [incr sum_y $y]]
                }
                break
            }
        }
    }

    # Places of the groups: the covering ones first, then each unit's share of the rest
    set places {}
    foreach key [lsort [dict keys $cover]] {
        lassign [dict get $cover $key] count sum_x sum_y
        if {$count >= $spare_cover_cells} {
            lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }

    # A level may also cover what the tiles leave out, such as sparse corners, where the ports' buffers and repair's
    # cells can still land: while a cell, a port or a free place of a 50 um grid over the core lies farther than
    # spare_cover_reach from every group, a group goes to the centre of the uncovered points within that distance of it
    if {$spare_cover_reach ne ""} {
        set reach [expr {$spare_cover_reach * $dbu}]
        set points {}
        set blocked {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                lappend points [$inst getLocation]
            } else {
                set box [$inst getBBox]
                set halo [expr {round($macro_halo * $dbu)}]
                lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
                    [expr {[$box yMax] + $halo}]]
            }
        }
        set step [expr {round(50 * $dbu)}]
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
                set free 1
                foreach box $blocked {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend points [list $x $y]
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set uncovered {}
        foreach point $points {
            lassign $point x y
            set near 0
            foreach place $places {
                if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend uncovered $point
            }
        }
        set reach_groups 0
        while {[llength $uncovered]} {
            lassign [lindex $uncovered 0] first_x first_y
            set count 0
            set sum_x 0
            set sum_y 0
            foreach point $uncovered {
                lassign $point x y
                if {hypot($x - $first_x, $y - $first_y) <= $reach} {
                    incr count
                    incr sum_x $x
                    incr sum_y $y
                }
            }
            set place [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            lappend places $place
            incr reach_groups
            puts [format "spare cells: group at (%.0f, %.0f) for %d uncovered points" {*}[lmap value $place { expr {$value / double($dbu)} }] $count]
            set uncovered [lmap point $uncovered {
                if {hypot([lindex $point 0] - [lindex $place 0], [lindex $point 1] - [lindex $place 1]) <= $reach} continue
                set point
            }]
        }
        puts "spare cells: $reach_groups groups cover what the tiles leave out"
    }
    set left [expr {$spare_groups - [llength $places]}]
    set weights [tcl::mathop::+ {*}[dict values $spare_focus]]
    set index 0
    set shared 0
    dict for {pattern weight} $spare_focus {
        # The last unit takes what rounding leaves
        if {[incr index] == [dict size $spare_focus]} {
            set share [expr {$left - $shared}]
        } else {
            set share [expr {round(double($left) * $weight / $weights)}]
        }
        incr shared $share
        if {$share < 1} {
            error "the covering spare groups leave no group for $pattern"
        }
        set keys [lsort [dict keys $focus "$pattern *"]]
        set total [tcl::mathop::+ 0 {*}[lmap key $keys { lindex [dict get $focus $key] 0 }]]
        if {$total == 0} {
            error "no register matches the spare focus $pattern"
        }
        set running 0.0
        set placed 0
        foreach key $keys {
            lassign [dict get $focus $key] count sum_x sum_y
            set running [expr {$running + double($share) * $count / $total}]
            while {$placed < $share && $running >= $placed + 0.5} {
                lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
                incr placed
            }
        }
    }

    # A second group at the same place stands above the first
    set spares {}
    set group 0
    foreach place $places {
        lassign $place x y
        set above [llength [lsearch -all -exact [lrange $places 0 [expr {$group - 1}]] $place]]
        lappend spares {*}[spare_group $group $x [expr {$y + $above * round(15 * $dbu)}]]
        incr group
    }

    # Repair and later stages leave them as they are
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    puts "spare cells: $group groups, [llength $spares] cells, [expr {$group - $left}] covering the core"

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
foreach net $synchronizer_nets {
    $net setDoNotTouch 0
}

# CAPTURE REGISTER REACH
if {$capture_at_pins} {
    set dbu [$block getDefUnits]
    set farthest 0.0
    set count 0
    foreach macro $macros {
        foreach capture [capture_registers $macro $repeaters] {
            incr count
            lassign $capture iterm register
            lassign [pin_place $iterm] pin_x pin_y
            set box [$register getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_pin "[$macro getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$count == 0} {
        error "no register captures SRAM read data"
    }
    puts [format "capture registers: %d, the farthest, at %s, stands %.1f um from its pin" $count $farthest_pin $farthest]
    if {$farthest > $capture_reach} {
        error [format "a capture register stands %.1f um from its SRAM pin, over the %.1f um allowed" $farthest $capture_reach]
    }
}

# SPARE CELL REACH
# The spare cells stay where legalization put them, so that later stages keep the reach checked here
if {$spare_groups > 0} {
    foreach inst [$block getInsts] {
        if {[string match $spare_pattern [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    check_spare_reach
}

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
