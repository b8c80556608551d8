source flow/settings.tcl
open_stage place
set_dont_use $layout_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/duplicate

# CRITERION
# A test of the stage may loosen the committed figures and keep to some watched groups through the environment.
set span_limit [expr {[info exists ::env(DUPLICATION_SPAN)] ? $::env(DUPLICATION_SPAN) : $duplication_span}]
set slack_limit [expr {[info exists ::env(DUPLICATION_SLACK)] ? $::env(DUPLICATION_SLACK) : $duplication_slack}]
set only_groups [expr {[info exists ::env(DUPLICATION_GROUPS)] ? $::env(DUPLICATION_GROUPS) : ""}]
puts [format "duplication criterion: sinks spanning more than %.1f um, slack below %.3f ns%s" $span_limit $slack_limit \
    [expr {$only_groups eq "" ? "" : ", groups $only_groups only"}]]

# Registers that are never copied
proc kept {name} {
    foreach pattern $::duplication_keep {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# REGISTERS BEFORE
estimate_parasitics -placement
set before [register_figures]
write_register_figures $before $build_dir/duplicate/before.txt

set candidates {}
set unreset {}
foreach record $before {
    lassign $record name inst group fanout width height slack reset
    if {$fanout < 2 || $width + $height <= $span_limit || $slack >= $slack_limit || [kept $name]} {
        continue
    }
    if {$only_groups ne "" && $group ni $only_groups} {
        continue
    }
    if {!$reset} {
        lappend unreset $name
        continue
    }
    lappend candidates $record
}
set candidates [lsort -real -index 6 $candidates]

# SINK GROUPS
# Direct sinks of a net once its buffers are gone, as {term x y}; the register's own scan input stays behind.
proc direct_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend sinks [list $iterm {*}[pin_place $iterm]]
        }
    }
    return $sinks
}

# Buffers that a net reaches through buffers alone; inverters are logic here and move with their own loads
proc tree_buffers {net repeaters} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![dict exists $repeaters $master] || [dict get $repeaters $master] ne "buffer"} {
                continue
            }
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $buffers
}

# Sinks cut along the longer side of their box into count groups of equal size
proc split_sinks {sinks count} {
    lassign [sink_box $sinks] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set total [llength $sorted]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }
    return $groups
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# COPIES
# Each copy has the register's master, data input, clock, reset and scan enable, takes one group of sinks and
# stands at the group's centroid. The group nearest the register stays with it.
set repeaters [repeater_masters]
set copies {}
set skipped {}
set net_index 0
set changed 0
foreach record $candidates {
    lassign $record name inst group fanout width height slack reset
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {[$net getBTermCount] > 0 || [$net isDoNotTouch]} {
        lappend skipped "$name drives a port or a fixed net"
        continue
    }
    set buffers [tree_buffers $net $repeaters]
    if {[llength $buffers]} {
        remove_buffers [lmap buffer $buffers { sta::db_to_sta_inst $buffer }]
        set changed 1
    }
    set sinks [direct_sinks $net]
    if {[$net getBTermCount] > 0} {
        lappend skipped "$name reaches a port through its buffers"
        continue
    }
    set count [expr {$span_limit > 0 ? int(ceil(($width + $height) / $span_limit)) : $duplication_max_copies + 1}]
    set count [expr {min(max($count, 2), $duplication_max_copies + 1, [llength $sinks])}]
    if {$count < 2} {
        lappend skipped "$name has one direct sink once its buffers are gone"
        continue
    }
    set groups [split_sinks $sinks $count]

    set here [pin_place $output]
    set nearest [lindex [lsort -real -index 1 [lmap sinks $groups {
        lassign [centroid $sinks] x y
        list $sinks [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1])}]
    }]] 0 0]
    set master [$inst getMaster]
    set number 0
    foreach sinks $groups {
        if {$sinks eq $nearest} {
            continue
        }
        incr number
        set copy [odb::dbInst_create $block $master "[$inst getName]_copy$number"]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {Q SCD} && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block "duplicate_net_[incr net_index]"]
        [$copy findITerm Q] connect $copy_net
        # Unstitched flops loop their scan input back from Q, as the originals do
        [$copy findITerm SCD] connect $copy_net
        foreach sink $sinks {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $copy_net
        }
        lassign [centroid $sinks] x y
        $copy setOrient [$inst getOrient]
        $copy setLocation [expr {$x - [[$copy getBBox] dx] / 2}] [expr {$y - [[$copy getBBox] dy] / 2}]
        $copy setPlacementStatus PLACED
        lappend copies [list $name [$copy getName] [llength $sinks] [llength $nearest]]
    }
}

# LEGALIZATION
# The split nets get their buffers back from repair. Where no register met the criterion the placed layout is saved
# as it came.
if {$changed || [llength $copies]} {
    repair_design
    global_connect
    detailed_placement
    check_placement
    estimate_parasitics -placement
} elseif {![llength $candidates] && ![llength $unreset]} {
    puts "no register meets the duplication criterion, so the layout is unchanged"
} else {
    puts "no register could be copied, so the layout is unchanged"
}

# REPORTS
set out [open $build_dir/duplicate/copies.txt w]
puts $out [format "# criterion: span over %.1f um, slack below %.3f ns%s" $span_limit $slack_limit \
    [expr {$only_groups eq "" ? "" : ", groups $only_groups only"}]]
puts $out "# register copy copy_sinks register_sinks"
foreach copy $copies {
    puts $out [join [lmap field $copy { string map {\\ {}} $field }]]
}
foreach name $unreset {
    puts $out "# skipped: $name has no reset"
}
foreach reason $skipped {
    puts $out "# skipped: $reason"
}
close $out
puts [format "%d registers meet the criterion, %d copies made, %d skipped" [expr {[llength $candidates] + [llength $unreset]}] \
    [llength $copies] [expr {[llength $unreset] + [llength $skipped]}]]

write_register_figures [register_figures] $build_dir/duplicate/after.txt
report_worst_slack -max -digits 3 > $build_dir/duplicate/timing.txt
report_tns -digits 3 >> $build_dir/duplicate/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/duplicate/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/duplicate/electrical.txt

save_stage duplicate
write_verilog $build_dir/duplicate/$design.v
