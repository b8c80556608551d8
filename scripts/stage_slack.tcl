source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "duplicate"}]
if {[info exists ::env(NETLIST)]} {
    # A bare netlist, timed with ideal wires, for the test of this report
    read_lef $tech_lef
    read_lef $cell_lef
    read_views
    read_verilog $::env(NETLIST)
    link_design $design
    create_clock -name clk -period 8.70 [get_ports clk]
    set build_dir [file dirname $::env(REPORT)]
    set stage [file tail $::env(REPORT)]
    file mkdir $build_dir/$stage
} elseif {$stage eq "final"} {
    # The routed layout at the slow corner with the parasitics that ship in the SPEF view, its propagated clock tree,
    # and the derates and uncertainty of the functional constraints
    set ::clock_tree_built 1
    open_stage $stage
    read_spef $build_dir/views/${design}_slow.spef
} else {
    open_stage $stage
    estimate_parasitics -placement
}

# STAGE REGISTERS
# Decomposition registers are named by stage (s1_ to s7_) inside the u_decomp instances, the divider's included.
set limit 1.5
set stages {1 2 3 4 5 6 7}
foreach number $stages {
    set worst($number) ""
    set count($number) 0
}
foreach cell [get_cells -quiet *u_decomp*] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![regexp {(?:^|\.)u_decomp[^.]*\.(?:[^.]*\.)*s([1-7])_[^.]*$} $name -> number]} {
        continue
    }
    set data [get_pins -quiet [get_full_name $cell]/D]
    if {$data eq ""} {
        continue
    }
    set slack [get_property $data slack_max]
    incr count($number)
    if {$worst($number) eq "" || $slack < $worst($number)} {
        set worst($number) $slack
    }
}

# REPORT
set report [open $build_dir/$stage/stage_slack.txt w]
set lines [list [format "%-6s %9s %16s" stage registers "worst slack (ns)"]]
set slacks {}
set missing {}
foreach number $stages {
    if {$count($number) == 0} {
        lappend missing s${number}_
        lappend lines [format "%-6s %9d %16s" s${number}_ 0 missing]
        continue
    }
    lappend slacks $worst($number)
    lappend lines [format "%-6s %9d %16.3f" s${number}_ $count($number) $worst($number)]
}
if {[llength $slacks]} {
    set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
    lappend lines [format "spread %26.3f (limit %.1f)" $spread $limit]
}
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {[llength $missing]} {
    error "decomposition stages without registers: $missing"
}
if {$spread > $limit} {
    error [format "decomposition stages spread over %.3f ns, more than %.1f ns" $spread $limit]
}
