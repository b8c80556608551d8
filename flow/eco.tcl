source flow/settings.tcl
set clock_tree_built 1
set eco_dir $build_dir/eco
set base_dir build/$config
file mkdir $eco_dir
file delete $eco_dir/congestion.rpt $eco_dir/drc.rpt
read_corner_views
read_db $base_dir/final/$design.odb
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $layout_dont_use
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $build_dir/eco_change/change.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set repeaters [repeater_masters]

# Each cell's master, place and status, and each net's pins, before the change
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    set pins([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set base_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set base_pins [$iterm getName] [[$iterm getNet] getName]
        }
    }
}
set rewired_pins {}
global_route -start_incremental

# LOOKUP
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the base database has no cell $name"
    }
    return $inst
}

# The net of a change-list reference: {pin INSTANCE PIN NET} or {port NAME}. Where the repair replaced the synthesized
# driver, the net still has its synthesized name.
proc base_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin net_name
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name"
        }
        return [$bterm getNet]
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "eco: neither $name/$pin nor a driven net $net_name is in the base database"
    }
    return $net
}

# A net and every net that repeats it through buffers and inverter pairs, without clock nets. The repair built the
# wide trees, such as the scan enable's, from both kinds.
proc buffered_nets {net repeaters} {
    set found [list $net]
    set seen [dict create $net 0]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $repeaters $master]} {
                continue
            }
            set next_inverted [expr {[dict get $repeaters $master] eq "inverter" ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] ne "CLOCK" && ![dict exists $seen $next]} {
                    dict set seen $next $next_inverted
                    lappend pending [list $next $next_inverted]
                    if {!$next_inverted} {
                        lappend found $next
                    }
                }
            }
        }
    }
    return $found
}

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [pin_place $driver]
    }
    foreach bterm [$net getBTerms] {
        return [pin_place $bterm]
    }
    error "eco: net [$net getName] has no driver"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# EDIT
# New cells and nets, with registers taking their scan twins
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the base database already has a cell $name"
    }
    lappend new_cells [odb::dbInst_create $block $lib_master $name]
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the base database already has a net $name"
    }
    odb::dbNet_create $block $name
}
set new_registers {}
foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
        lappend new_registers $inst
    }
}
puts "eco: [llength $new_cells] cells, [llength $new_registers] of them registers, [llength $eco_nets] nets"

# First places: every new cell at the middle of the base pins that it reads, then at the middle of its neighbours
foreach entry $eco_pins {
    lassign $entry name pin kind ref
    if {$kind eq "base"} {
        lappend anchors($name) [driver_place [base_net $ref]]
    } elseif {$kind eq "new"} {
        lappend members($ref) $name
    }
}
set all_anchors [concat {*}[lmap name [array names anchors] { set anchors($name) }]]
set middle [list [expr {round([tcl::mathop::+ {*}[lmap place $all_anchors { lindex $place 0 }]] / [llength $all_anchors])}] \
    [expr {round([tcl::mathop::+ {*}[lmap place $all_anchors { lindex $place 1 }]] / [llength $all_anchors])}]]
foreach inst $new_cells {
    set first_place([$inst getName]) $middle
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin kind net
    if {$kind eq "new"} {
        set fixed($net) [pin_place [[find_inst $name] findITerm $pin]]
    }
}
# Each cell not yet pinned goes to the middle of its anchors and neighbours, round after round
proc spread_places {} {
    global new_cells anchors eco_pins members first_place fixed pinned
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $new_cells {
            set name [$inst getName]
            if {[info exists pinned($name)]} {
                continue
            }
            set points [expr {[info exists anchors($name)] ? $anchors($name) : {}}]
            foreach entry $eco_pins {
                lassign $entry other pin kind ref
                if {$other eq $name && $kind eq "new"} {
                    foreach member $members($ref) {
                        if {$member ne $name} {
                            lappend points $first_place($member)
                        }
                    }
                    if {[info exists fixed($ref)]} {
                        lappend points $fixed($ref)
                    }
                }
            }
            if {[llength $points]} {
                set first_place($name) [list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}] \
                    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]]
            }
        }
    }
}
spread_places

# Clock leaves below a source: nets that buffers reach from it without a clock gate, and that drive registers and
# no buffer or gate of the tree, so that a new register takes the insertion delay of the registers beside it
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    set seen [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set registers 0
        set tree_sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set drives_clock 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                incr tree_sinks
            } elseif {[$master isSequential] || [$master isBlock]} {
                incr registers
            }
            if {[string match sg13g2_buf_* [$master getName]]} {
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && $next ni $seen} {
                        lappend seen $next
                        lappend pending $next
                    }
                }
            }
        }
        if {$registers > 0 && $tree_sinks == 0} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Clock pins. Each new register joins the clock leaf with room under the library's fanout limit of 8 that lies nearest
# its first place, and is placed beside the leaf's driver: a clock wire stretched over 300 um to a register broke the
# sign-off's clock slew limit. The other new cells then find their places again.
set max_fanout 8
foreach entry $eco_pins {
    lassign $entry name pin kind ref
    if {$kind ne "clock"} {
        continue
    }
    set best ""
    foreach candidate [clock_leaves [base_net $ref]] {
        set room [expr {$max_fanout - ([$candidate getITermCount] - 1) - [llength [array names joined $candidate,*]]}]
        if {$room <= 0} {
            continue
        }
        set gap [distance [driver_place $candidate] $first_place($name)]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf below $ref has room for $name"
    }
    set joined($best,$name) 1
    set clock_leaf($name) $best
    set first_place($name) [driver_place $best]
    set pinned($name) 1
}
spread_places

# Connections. A base net is taken where its buffers bring it nearest with room under the fanout limit, and where none
# has room a new buffer repeats it; each tied pin gets a tie cell of its own.
set eco_buffer sg13g2_buf_2
set buffers 0

proc sink_count {net} {
    expr {[$net getITermCount] - ([$net getFirstOutput] ne "NULL") + [llength [lmap bterm [$net getBTerms] {
        expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}
    }]]}
}

proc roomy_net {source spot} {
    global repeaters max_fanout eco_buffer buffers new_cells first_place
    set best ""
    set full ""
    foreach candidate [buffered_nets $source $repeaters] {
        set gap [distance [driver_place $candidate] $spot]
        if {[sink_count $candidate] >= $max_fanout} {
            if {$full eq "" || $gap < $full_gap} {
                set full $candidate
                set full_gap $gap
            }
            continue
        }
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        return $best
    }
    # Every net is full: the sink of the nearest one that lies nearest the new load moves behind a new buffer, which
    # keeps that net's count and gives the new load room
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_buffer] eco_buffer_$buffers]
    set net [odb::dbNet_create $block eco_buffer_net_$buffers]
    incr buffers
    lappend new_cells $buffer
    set moved ""
    foreach iterm [$full getITerms] {
        if {[$iterm isInputSignal] && ($moved eq "" || [distance [pin_place $iterm] $spot] < $moved_gap)} {
            set moved $iterm
            set moved_gap [distance [pin_place $iterm] $spot]
        }
    }
    set first_place([$buffer getName]) [pin_place $moved]
    lappend ::rewired_pins [$moved getName]
    $moved disconnect
    $moved connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $full
    return $net
}
set ties 0
foreach entry $eco_pins {
    lassign $entry name pin kind ref
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    switch $kind {
        new {
            set net [$block findNet $ref]
        }
        base {
            set net [roomy_net [base_net $ref] $first_place($name)]
        }
        clock {
            set net $clock_leaf($name)
        }
        tie {
            set tie [odb::dbInst_create $block [$db findMaster $ref] eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_net_$ties]
            incr ties
            lappend new_cells $tie
            set first_place([$tie getName]) $first_place($name)
            [lindex [lmap output [$tie getITerms] { expr {[$output isOutputSignal] ? $output : [continue]} }] 0] connect $net
        }
        default {
            error "eco: unknown connection kind $kind"
        }
    }
    $iterm connect $net
}

# Scan enables. The new registers take theirs in groups of 8 from buffers of their own, since the scan enable
# tree's nets run close to the library's slew limit and one more load put them over it.
set groups 0
set pending $new_registers
while {[llength $pending]} {
    set group [lrange $pending 0 [expr {$max_fanout - 1}]]
    set pending [lrange $pending $max_fanout end]
    set spots [lmap inst $group { set first_place([$inst getName]) }]
    set spot [list [expr {round([tcl::mathop::+ {*}[lmap point $spots { lindex $point 0 }]] / [llength $spots])}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $spots { lindex $point 1 }]] / [llength $spots])}]]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_buffer] eco_scan_enable_$groups]
    set net [odb::dbNet_create $block eco_scan_enable_net_$groups]
    incr groups
    lappend new_cells $buffer
    set first_place([$buffer getName]) $spot
    [$buffer findITerm A] connect [roomy_net [base_net [list port $scan_enable_port]] $spot]
    [$buffer findITerm X] connect $net
    foreach inst $group {
        [$inst findITerm SCE] connect $net
    }
}

# Endpoints. Where a buffer chain serves the pin alone, such as hold buffers, the new logic drives the chain.
set rewired {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin kind ref
    switch $kind {
        new {
            set net [$block findNet $ref]
        }
        base {
            set net [base_net $ref]
        }
        default {
            error "eco: endpoint $name/$pin of kind $kind"
        }
    }
    set sink [[find_inst $name] findITerm $pin]
    while 1 {
        set current [$sink getNet]
        set driver [$current getFirstOutput]
        if {[$current getITermCount] != 2 || [$current getBTermCount] != 0 || $driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![dict exists $repeaters $master] || [dict get $repeaters $master] ne "buffer"} {
            break
        }
        set inputs [lmap input [[$driver getInst] getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        set sink [lindex $inputs 0]
    }
    $sink disconnect
    $sink connect $net
    lappend rewired [$sink getName]
    lappend rewired_pins [$sink getName]
}
puts "eco: endpoints driven at [join $rewired {, }]"

# Scan chain: the new registers go into the chain of the nearest register of the same unit, in front of it
set chain_register ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || ![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {![string match u_label.* $name] || [string match $synchronizer_first_stage $name]} {
        continue
    }
    set gap [distance [lindex $before($name) 1] $middle]
    if {$chain_register eq "" || $gap < $chain_gap} {
        set chain_register $inst
        set chain_gap $gap
    }
}
set order {}
set last [$chain_register getLocation]
set left $new_registers
while {[llength $left]} {
    set best ""
    foreach inst $left {
        set gap [distance $first_place([$inst getName]) $last]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    lappend order $best
    set last $first_place([$best getName])
    set left [lsearch -all -inline -not -exact $left $best]
}
set scan_in [[$chain_register findITerm SCD] getNet]
[$chain_register findITerm SCD] disconnect
foreach inst $order {
    [$inst findITerm SCD] connect $scan_in
    set scan_in [[$inst findITerm Q] getNet]
}
[$chain_register findITerm SCD] connect $scan_in
lappend rewired_pins [[$chain_register findITerm SCD] getName]
puts "eco: [llength $order] registers enter the scan chain in front of [$chain_register getName]"

# No other pin of a base cell may have changed its net
set changed_pins {}
dict for {name net} $base_pins {
    set iterm [$block findITerm $name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        if {$name ni $rewired_pins} {
            lappend changed_pins $name
        }
    }
}
if {[llength $changed_pins]} {
    error "eco: base pins on other nets than planned: [lrange $changed_pins 0 9]"
}
puts "eco: base pins moved to new nets: [llength $rewired_pins] ([join $rewired_pins {, }])"
global_connect
save_stage eco_logic

# PLACE
# Fill goes, the base cells are locked, and the new cells are legalized from their first places into free sites.
# Decap cells stay where they are.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set out [open $eco_dir/fillers.txt w]
foreach filler $fillers {
    puts $out $filler
}
close $out
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    lassign $first_place([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex $before($name) 2]
    }
}
check_placement
set moved 0
foreach inst $new_cells {
    set travel [distance [$inst getLocation] $first_place([$inst getName])]
    if {$travel > $moved} {
        set moved $travel
    }
}
puts [format "eco: new cells lie up to %.1f um from their first places" [expr {double($moved) / $dbu}]]
global_connect
save_stage eco_place

# GLOBAL ROUTE
# The incremental route takes the wires off the changed parts of the base's nets and routes the new nets, so no wire
# is taken off here. The base's net names are kept for the repair stage, which must not touch them.
set touched 0
set out [open $eco_dir/base_nets.txt w]
foreach net [$block getNets] {
    if {[info exists pins([$net getName])]} {
        puts $out [$net getName]
    }
    set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![info exists pins([$net getName])] || $pins([$net getName]) ne $now} {
        incr touched
    }
}
close $out
puts "eco: nets new or changed: $touched"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
set overflow [marker_count $eco_dir/congestion.rpt]
if {$overflow > 0} {
    error "eco: incremental global route leaves $overflow overflowing gcells, see $eco_dir/congestion.rpt"
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [marker_count $eco_dir/drc.rpt]
set antennas [check_antennas -report_file $eco_dir/antenna.txt]
save_stage eco
set out [open $eco_dir/added.txt w]
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        puts $out [$inst getName]
    }
}
close $out

# REPORTS
extract_corner_parasitics $eco_dir/routed
report_worst_slack -max -digits 3 > $eco_dir/timing.txt
report_tns -digits 3 >> $eco_dir/timing.txt
report_worst_slack -min -digits 3 >> $eco_dir/timing.txt
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells {eco_* u_label.*raw* u_label.*_read*}]] \
    -digits 3 >> $eco_dir/timing.txt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells {eco_* u_label.*raw* u_label.*_read*}]] \
    -digits 3 >> $eco_dir/timing.txt
write_stage_summary eco $overflow $violations $antennas
