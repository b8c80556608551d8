source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set vcd [expr {[info exists ::env(VCD)] ? $::env(VCD) : "$build_dir/power/$stage/activity.vcd"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/power/$stage.txt"}]
set vcd_scope [expr {[info exists ::env(BENCH_TOP)] ? $::env(BENCH_TOP) : "fbd_tb"}]/dut
set annotation_limit 0.95
file delete $report_file
file mkdir [file dirname $report_file]

if {$stage ni {place cts final}} {
    error "power estimate: unknown stage $stage, expected place, cts or final"
}
if {![file exists $vcd] || [file size $vcd] == 0} {
    error "power estimate: no activity dump at $vcd"
}

# VIEWS AT THE TYPICAL CORNER
set typical_corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$typical_corner.lib
}
read_db $build_dir/$stage/$design.odb
if {$stage ne "place"} {
    set clock_tree_built 1
}
read_sdc $sdc_func
source $rc_file
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# PARASITICS
if {$stage eq "final"} {
    read_spef $build_dir/final/$design.spef
} else {
    estimate_parasitics -placement
}

# ACTIVITY
if {[catch {read_vcd -scope $vcd_scope $vcd} message]} {
    error "power estimate: no activity read from $vcd under $vcd_scope: $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
# The report leaves out the line of a source that annotated nothing
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "power estimate: no pin count in the activity annotation report:\n$annotation"
}
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]} {
    set annotated 0
}
set pin_count [expr {$annotated + $unannotated}]
set annotated_share [expr {$pin_count > 0 ? double($annotated) / $pin_count : 0.0}]
# The estimate stands only when the dump covers the design
if {$annotated_share < $annotation_limit} {
    sta::redirect_file_begin [file rootname $report_file]_unannotated.txt
    report_activity_annotation -report_unannotated
    sta::redirect_file_end
    error [format "power estimate: the dump annotates %.2f%% of the pins, under %.0f%%; is %s the scope of the design?\
        The pins left out are listed in %s" [expr {100.0 * $annotated_share}] [expr {100.0 * $annotation_limit}] \
        $vcd_scope [file rootname $report_file]_unannotated.txt]
}

# CLOCK NETWORK
# The trees are walked from the clock ports through buffers, inverters and clock gates, so that every buffer is known
# as above or below a gate and every register as gated or not. A register meets a clock net only at its clock pin.
proc sequential {master} {
    if {![info exists ::sequential($master)]} {
        set cells [get_lib_cells -quiet */$master]
        set ::sequential($master) [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_sequential]}]
    }
    return $::sequential($master)
}

set block [ord::get_db_block]
set repeaters [repeater_masters]
set role [dict create]
set pending {}
foreach port {clk ring_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] 0]
}
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gated_clock [$inst findITerm GCLK]
        if {[$master isBlock]} {
            continue
        } elseif {$gated_clock ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set role $inst gate
            lappend pending [list [$gated_clock getNet] 1]
        } elseif {[dict exists $repeaters [$master getName]]} {
            dict set role $inst [expr {$gated ? "below" : "above"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [list [$output getNet] $gated]
                }
            }
        } elseif {[sequential [$master getName]]} {
            dict set role $inst [expr {$gated ? "gated" : "ungated"}]
        }
    }
}

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set classes {above gate below register logic sram}
foreach class $classes {
    set power($class) {0.0 0.0 0.0 0.0}
}
set units {}
set sram_lines {}
set untraced {}
set instance_file [open [file rootname $report_file]_instances.tsv w]
puts $instance_file "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set values [sta::instance_power $cell $scene]
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
        set class sram
        lappend sram_lines [list $name [[$inst getMaster] getName] [lindex $values 3]]
    } elseif {[dict exists $role $inst] && [dict get $role $inst] in {above gate below}} {
        set class [dict get $role $inst]
    } elseif {[string match $spare_pattern $name]} {
        # Spare flops are off the trees and only leak
        set class logic
    } elseif {[sequential [get_property $cell ref_name]]} {
        set class register
        if {![dict exists $role $inst]} {
            lappend untraced $name
            continue
        }
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
        if {![info exists register_count($unit,gated)]} {
            lappend units $unit
            foreach kind {gated ungated} {
                set register_count($unit,$kind) 0
                set register_watts($unit,$kind) 0.0
            }
        }
        set kind [dict get $role $inst]
        incr register_count($unit,$kind)
        set register_watts($unit,$kind) [expr {$register_watts($unit,$kind) + [lindex $values 3]}]
    } else {
        set class logic
    }
    set power($class) [lmap sum $power($class) value $values { expr {$sum + $value} }]
    puts $instance_file [join [list $name [get_property $cell ref_name] $class {*}$values] \t]
}
close $instance_file
if {[llength $untraced]} {
    error "power estimate: [llength $untraced] registers take no clock from the trees, the first [lindex $untraced 0]"
}

# The classes must add up to the tool's own total
set total [lrange [sta::design_power $scene] 0 3]
set sum 0.0
foreach class $classes {
    set sum [expr {$sum + [lindex $power($class) 3]}]
}
if {abs($sum - [lindex $total 3]) > 1e-3 * [lindex $total 3]} {
    error "power estimate: the classes add up to $sum W, the design to [lindex $total 3] W"
}

# REPORT
proc milliwatts {watts} {
    return [format %.3f [expr {1e3 * $watts}]]
}
proc class_line {label values total} {
    lassign $values internal switching leakage sum
    return [format "%-34s %10s %10s %10s %10s %7.1f%%" $label [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leakage] [milliwatts $sum] [expr {100.0 * $sum / $total}]]
}
set total_watts [lindex $total 3]
set clock_network [lmap above $power(above) gate $power(gate) below $power(below) { expr {$above + $gate + $below} }]
set lines {}
lappend lines "Power estimate of stage $stage at $typical_corner on the workload activity"
lappend lines [format "Pins annotated from %s: %d of %d (%.2f%%)" [file tail $vcd] $annotated $pin_count \
    [expr {100.0 * $annotated_share}]]
lappend lines [expr {$stage eq "final" ? "Parasitics: extracted ($design.spef)" : "Parasitics: estimated from placement"}]
lappend lines ""
lappend lines [format "%-34s %10s %10s %10s %10s %8s" class "internal" "switching" "leakage" "total mW" share]
lappend lines [class_line total $total $total_watts]
lappend lines [class_line "clock network" $clock_network $total_watts]
lappend lines [class_line "  buffers above the clock gates" $power(above) $total_watts]
lappend lines [class_line "  clock gates" $power(gate) $total_watts]
lappend lines [class_line "  buffers below the clock gates" $power(below) $total_watts]
lappend lines [class_line registers $power(register) $total_watts]
lappend lines [class_line logic $power(logic) $total_watts]
lappend lines [class_line SRAMs $power(sram) $total_watts]

lappend lines ""
lappend lines [format "%-16s %9s %9s %10s %10s %10s" "registers by unit" gated ungated "gated mW" "ungated mW" "total mW"]
foreach kind {gated ungated} {
    set register_count(all,$kind) 0
    set register_watts(all,$kind) 0.0
}
foreach unit [lsort $units] {
    foreach kind {gated ungated} {
        incr register_count(all,$kind) $register_count($unit,$kind)
        set register_watts(all,$kind) [expr {$register_watts(all,$kind) + $register_watts($unit,$kind)}]
    }
}
foreach unit [concat [lsort $units] all] {
    lappend lines [format "%-16s %9d %9d %10s %10s %10s" $unit $register_count($unit,gated) $register_count($unit,ungated) \
        [milliwatts $register_watts($unit,gated)] [milliwatts $register_watts($unit,ungated)] \
        [milliwatts [expr {$register_watts($unit,gated) + $register_watts($unit,ungated)}]]]
}

lappend lines ""
lappend lines [format "%-34s %-34s %10s" "SRAM instance" cell "total mW"]
foreach line [lsort -index 0 $sram_lines] {
    lassign $line name master watts
    lappend lines [format "%-34s %-34s %10s" $name $master [milliwatts $watts]]
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
