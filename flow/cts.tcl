source flow/settings.tcl
open_corner_stage scan_stitch
set_dont_use $layout_dont_use
file mkdir $build_dir/cts
time_scan_paths

# PORT BUFFERS
# The chains were stitched after the ports got their buffers, so scan ports that still meet logic get one here, and
# so does any other port whose buffer an earlier repair took out (ring_rst_n lost its buffer so once). An antenna
# diode on the net does not count as logic. Repair would take out these buffers too, so every port buffer is marked
# to stay. The clock ports are left to the tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ne $antenna_cell} {
            lappend cells [$iterm getInst] $master
        }
    }
    if {[llength $cells] == 2 && [string match sg13g2_tie* [lindex $cells 1]]} {
        continue
    }
    if {[llength $cells] == 2 && [string match $port_buffer_pattern [lindex $cells 1]]} {
        set_dont_touch [get_cells [[lindex $cells 0] getName]]
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -location $location \
            -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch $buffer
}
global_connect
detailed_placement

# CLOCK TREE
# Both clocks get a tree. Sinks are clustered by eight, the library's fanout limit, and the SRAM clock pins are
# sinks of the same tree as the registers, so the capture registers and the macros see one edge.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew
global_connect
detailed_placement

# The places that the tree was built for, against which the later stages' moves are measured
write_def $build_dir/cts/tree.def

# A level may keep the tree and its sinks where they were built. Repair and legalization then place new and resized
# cells around the registers, the clock gates and the tree's buffers, which drive the nets that the tree marks.
if {$clock_sinks_fixed} {
    set tree_cells [lmap cell [all_registers -cells] { sta::sta_to_db_inst $cell }]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend tree_cells [$iterm getInst]
                }
            }
        }
    }
    set fixed 0
    foreach inst [lsort -unique $tree_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "clock sinks and tree cells fixed: $fixed"
}

# PORT BUDGETS FOLLOW THE TREE
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $sdc_func
time_scan_paths

report_clock_latency -digits 3 > $build_dir/cts/clock.txt
report_clock_skew -digits 3 >> $build_dir/cts/clock.txt
report_worst_slack -max -digits 3 > $build_dir/cts/before_repair.txt
report_tns -digits 3 >> $build_dir/cts/before_repair.txt
report_worst_slack -min -digits 3 >> $build_dir/cts/before_repair.txt

# REPAIR
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}$repair_extra_options
global_connect
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build_dir/cts/timing.txt
report_tns -digits 3 >> $build_dir/cts/timing.txt
report_worst_slack -min -digits 3 >> $build_dir/cts/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build_dir/cts/timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build_dir/cts/timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $build_dir/cts/worst_path.txt
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap fanout} >> $build_dir/cts/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.txt
report_design_area > $build_dir/cts/area.txt
write_stage_summary cts - - -

save_stage cts
