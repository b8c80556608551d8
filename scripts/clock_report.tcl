source flow/settings.tcl
set corner $::env(CORNER)
if {$corner eq "slow"} {
    read_liberty $slow_libs
    set sram_corner $slow_corner
} elseif {$corner eq "fast"} {
    read_liberty $fast_libs
    set sram_corner $sram_fast_corner
} else {
    error "unknown corner $corner"
}
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $build_dir/final/$design.odb
set clock_tree_built 1
read_sdc $sdc_func
read_spef $build_dir/final/${design}_$corner.spef

# SINKS
# Late arrival of the rising edge at each register and SRAM clock pin, derates included; the clocks have no
# source latency, so this is the insertion delay of the tree.
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set lines [list "clock insertion delay and skew at the $corner corner, routed and extracted (ns)" ""]
lappend lines [format "%-9s %-10s %6s %7s %7s %7s %7s" clock sinks count min mean max spread]
set macro_gaps {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -rise_clock $name -clock_pins] {
        lappend registers [get_property $pin arrival_max_rise]
    }
    set macros {}
    foreach master $sram_masters {
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"] {
            if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend macros [get_property $pin arrival_max_rise]
            }
        }
    }
    if {![llength $registers]} {
        error "clock $name reaches no register"
    }
    foreach {kind values} [list registers $registers macros $macros] {
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $name $kind [llength $values] $low [mean $values] $high [expr {$high - $low}]]
    }
    if {[llength $macros]} {
        lappend macro_gaps [format "%-9s SRAM clock pins against the register mean: %+.3f ns" $name [expr {[mean $macros] - [mean $registers]}]]
    }
}
lappend lines "" {*}$macro_gaps

# TREE CELLS
# Buffers and inverters of each tree from its port, above the clock gates and below them, by master
set block [ord::get_db_block]
set repeaters [repeater_masters]
lappend lines "" [format "%-9s %-12s %6s  %s" clock part cells masters]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tally [dict create above {} below {}]
    set gates 0
    set queue {}
    foreach port [get_property $clock sources] {
        lappend queue [list [[$block findBTerm [get_full_name $port]] getNet] above]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net side
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $repeaters $master]} {
                dict update tally $side counts {
                    dict incr counts $master
                }
                set next $side
            } elseif {[string match *lgcp* $master]} {
                incr gates
                set next below
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    foreach side {above below} {
        set counts [dict get $tally $side]
        set total [tcl::mathop::+ 0 {*}[dict values $counts]]
        set sizes [join [lmap master [lsort [dict keys $counts]] { set _ "[string map {sg13g2_ {}} $master] [dict get $counts $master]" }] ", "]
        lappend lines [format "%-9s %-12s %6d  %s" $name "$side gates" $total $sizes]
    }
    lappend lines [format "%-9s %-12s %6d" $name "clock gates" $gates]
}

set report $build_dir/final/clock_$corner.txt
set out [open $report w]
puts $out [join $lines \n]
puts $out ""
close $out

# Skew between registers joined by a path, with uncertainty and reconvergence credit, as the timer reports it
report_clock_skew -digits 3 >> $report

# SRAM CLOCK LEAD
# Each SRAM clock pin against the registers that capture the macro's read data, which are found from its outputs
# through buffers and inverters. A level may bound the read clock's lead at the slow corner: the earliest capture
# register may not arrive before B_CLK, and their mean no later than the bound's upper figure after it.
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_arrivals [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_max_rise]
}
set lines [list "" "SRAM clock pins against their capture registers at the $corner corner (ns)" ""]
lappend lines [format "%-36s %-6s %7s %8s %7s %7s %7s %8s %7s %7s" macro pin arrival captures min mean max earliest mean slack]
set broken {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set captures {}
    foreach capture [capture_registers $inst $repeaters] {
        if {[dict exists $register_arrivals [lindex $capture 1]]} {
            lappend captures [lindex $capture 1]
        }
    }
    set values [lmap load [lsort -unique $captures] { dict get $register_arrivals $load }]
    if {![llength $values]} {
        lappend lines [format "%-36s no capture register found" $name]
        lappend broken "$name has no capture register"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        set earliest [expr {[tcl::mathfunc::min {*}$values] - $arrival}]
        set lead [expr {[mean $values] - $arrival}]
        # Worst setup slack of the paths that the macro launches, on its read clock's line
        set slack ""
        if {$pin eq "B_CLK"} {
            set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %+.3f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        lappend lines [format "%-36s %-6s %7.3f %8d %7.3f %7.3f %7.3f %+8.3f %+7.3f %7s" $name $pin $arrival [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $earliest $lead $slack]
        if {$pin ne "B_CLK" || [llength $sram_clock_lead] != 2} {
            continue
        }
        if {$earliest < [lindex $sram_clock_lead 0] || $lead > [lindex $sram_clock_lead 1]} {
            lappend broken [format "%s/%s leads its earliest capture register by %.3f ns and their mean by %.3f ns" \
                $name $pin $earliest $lead]
        }
    }
}
set bounded [expr {$corner eq "slow" && [llength $sram_clock_lead] == 2}]
if {$bounded} {
    lappend lines "" [format "bound: every B_CLK leads its earliest capture register by at least %.3f ns and their mean by at most %.3f ns" {*}$sram_clock_lead]
}
set out [open $report a]
puts $out [join $lines \n]
close $out
puts [read [open $report]]
if {$bounded && [llength $broken]} {
    error "SRAM clock lead out of bound: [join $broken {; }]"
}
