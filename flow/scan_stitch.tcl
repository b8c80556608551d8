source flow/settings.tcl
open_stage duplicate
set_dont_use $layout_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/scan_stitch

# The flow times the scan paths too, so they get buffers and hold repair; sign-off holds scan_en in each mode.
unset_case_analysis [get_ports $scan_enable_port]
# scan_en itself is static in both modes, so its own paths into every flop and clock gate are not timed here
set_false_path -from [get_ports $scan_enable_port]

# CLOCK DOMAINS
# Each scan flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set scan_masters [dict values $scan_twins]
set flops [dict create]
# Spare flops stay off the chains
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_pattern [$inst getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend flops $clock $inst
}

# ORDER
# Each clock's flops are cut into vertical strips of equal count, one chain a strip. A chain climbs the west half of
# its strip and comes back down the east half, so it starts and ends near the scan pins on the south edge.
proc strip_order {insts} {
    set placed [lmap inst $insts { list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    return [lmap item [concat $up $down] { lindex $item 0 }]
}

# A synchronizer's first stage is followed by its second, so no chain ends on it and its output feeds one flop.
proc second_stage {inst} {
    global synchronizer_first_stage
    if {![string match $synchronizer_first_stage [string map {\\ {}} [$inst getName]]]} {
        return ""
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    error "synchronizer stage [$inst getName] drives no second stage"
}

proc keep_synchronizers {chain} {
    foreach inst $chain {
        set next [second_stage $inst]
        if {$next eq ""} {
            continue
        }
        set chain [lsearch -all -inline -not -exact $chain $next]
        set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $next]
    }
    return $chain
}

# The second stage joins its first one before the flops are cut into strips, and no cut falls between them.
set chains {}
dict for {clock count} $scan_chains {
    set insts [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { list $inst [[$inst getBBox] xMin] }]]
    set insts [keep_synchronizers [lmap item $insts { lindex $item 0 }]]
    set total [llength $insts]
    set first 0
    for {set index 1} {$index <= $count} {incr index} {
        set last [expr {$index * $total / $count - 1}]
        if {$last < $total - 1 && [second_stage [lindex $insts $last]] ne ""} {
            incr last
        }
        lappend chains [keep_synchronizers [strip_order [lrange $insts $first $last]]]
        set first [expr {$last + 1}]
    }
}

# STITCH
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low; the tie goes and the chain's last flop drives the port.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
        set tie [[$tied get1stITerm] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    $output connect $previous
    puts [format "scan chain %d: %4d flops on %s, from %s to %s" $index [llength $chain] [clock_port [[lindex $chain 0] findITerm CLK]] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# REPAIR
# scan_en and the new chain nets get their buffers here.
repair_design
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/scan_stitch/timing.txt
report_tns -digits 3 >> $build_dir/scan_stitch/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/scan_stitch/timing.txt
write_register_figures [register_figures] $build_dir/scan_stitch/register_figures.txt

save_stage scan_stitch
write_verilog $build_dir/scan_stitch/$design.v
