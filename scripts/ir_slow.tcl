source flow/settings.tcl
set vcd [expr {[info exists ::env(VCD)] ? $::env(VCD) : "$build_dir/power/final/activity.vcd"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/final/ir_slow.txt"}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 3.0}]
set supply_volts 1.08
set vcd_scope [expr {[info exists ::env(BENCH_TOP)] ? $::env(BENCH_TOP) : "fbd_tb"}]/dut
file delete $report_file

if {![file exists $vcd] || [file size $vcd] == 0} {
    error "slow IR drop: no activity dump at $vcd"
}

# VIEWS AT THE SLOW CORNER
read_corner_views_alone slow
read_db $build_dir/final/$design.odb
set clock_tree_built 1
read_sdc $sdc_func
read_spef $build_dir/final/${design}_slow.spef
if {[catch {read_vcd -scope $vcd_scope $vcd} message]} {
    error "slow IR drop: no activity read from $vcd under $vcd_scope: $message"
}
report_power > [file rootname $report_file]_power.txt

# DROP
# Each rail is fed from its TopMetal1 straps, which are the block's supply pins, at the slow corner's supply, with the
# technology LEF's cut resistances as in the sign-off.
use_lef_cut_resistance

# The database keeps the wire resistances of the platform's RC script, which are fitted to signal routes and put
# Metal1 at ten times its sheet resistance. The grid takes every routing layer's RPERSQ from the technology LEF.
set tech [ord::get_db_tech]
set layer ""
set sheet_count 0
set in [open $tech_lef]
foreach line [split [read $in] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {$layer ne "" && [regexp {^\s+RESISTANCE\s+RPERSQ\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr sheet_count
    }
}
close $in
if {$sheet_count == 0} {
    error "slow IR drop: no sheet resistance found in $tech_lef"
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set worst_pct 0.0
set lines {}
foreach net {VDD VSS} {
    set csv [file rootname $report_file]_$net.csv
    file delete $csv
    analyze_power_grid -net $net -voltage_file $csv
    if {![file exists $csv]} {
        error "slow IR drop: no voltages written for $net"
    }
    set nodes {}
    set in [open $csv]
    gets $in header
    while {[gets $in line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        lappend nodes [list $drop $instance $x $y]
    }
    close $in
    if {![llength $nodes]} {
        error "slow IR drop: no node in $csv"
    }
    set nodes [lsort -real -decreasing -index 0 $nodes]
    set drop_pct [expr {100.0 * [lindex $nodes 0 0] / $supply_volts}]
    set worst_pct [expr {max($worst_pct, $drop_pct)}]
    lappend lines [format "%s worst drop %.3f mV (%.3f%% of %.2f V), %d nodes" $net [expr {1000.0 * [lindex $nodes 0 0]}] \
        $drop_pct $supply_volts [llength $nodes]]
    foreach node [lrange $nodes 0 4] {
        lassign $node drop instance x y
        lappend lines [format "  %.3f mV at (%s, %s) um, %s" [expr {1000.0 * $drop}] $x $y [string map {\\ {}} $instance]]
    }
}

set out [open $report_file w]
puts $out "static IR drop at the slow corner (1.08 V, 125 C), workload activity, routed and extracted"
puts $out [join $lines \n]
puts $out [format "worst rail %.3f%%, limit %.1f%%" $worst_pct $limit_pct]
close $out
puts [read [open $report_file]]
if {$worst_pct > $limit_pct} {
    error [format "slow IR drop: %.3f%% over the %.1f%% limit" $worst_pct $limit_pct]
}
