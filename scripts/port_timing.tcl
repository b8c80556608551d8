source flow/settings.tcl
set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir [file dirname $report]

read_corner_views_alone $corner
read_db $build_dir/final/$design.odb
set clock_tree_built 1
read_model_constraints $sdc_func [file dirname $report]/constraints
# The chip adds its own uncertainty to the block's clock, so none is counted here
set_clock_uncertainty 0 [all_clocks]
read_spef $build_dir/views/${design}_$corner.spef

set out [open $report w]
puts $out "corner $corner"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        puts $out "clock [get_name $clock] [get_full_name $source] [get_property $clock period]"
    }
}
foreach port [all_inputs] {
    puts $out "port input [get_full_name $port]"
}
foreach port [all_outputs] {
    puts $out "port output [get_full_name $port]"
}

# INPUT SETUP AND HOLD
# Each input in turn arrives at the clock pin's edge, against one clock at a time, so that no path crosses between
# clocks. The bound on the reset inputs is taken off, as the model leaves it out too. Checks keep the 5% derates.
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach clock [get_property $port clock_domains] {
        unset_input_delay -clock $clock $port
    }
    unset_path_exceptions -setup -from $port
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $port
        set clock_pin [get_full_name [get_property $clock sources]]
        foreach edge {rise fall} {
            set late [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
            if {[llength $late]} {
                puts $out [format "setup %s %s %s %.4f" $name $clock_pin $edge [expr {[get_property $clock period] - [get_property $late slack]}]]
            }
            set early [find_timing_paths -${edge}_from $port -to $clock -path_delay min]
            if {[llength $early]} {
                puts $out [format "hold %s %s %s %.4f" $name $clock_pin $edge [expr {-[get_property $early slack]}]]
            }
        }
        unset_input_delay -clock $clock $port
    }
}

# CLOCK TO OUTPUT
# Late and early arrival at each output against the clock edge, without derates, which the chip applies to the
# model's delay arcs itself. The parasitics are read again after the load, since a load set after them is timed wrongly.
set check_load 0.030
puts $out "load $check_load"
unset_timing_derate
set_load $check_load [all_outputs]
read_spef $build_dir/views/${design}_$corner.spef
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        set clock_pin [get_full_name [get_property $clock sources]]
        foreach edge {rise fall} {
            foreach {kind delay} {late max early min} {
                set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                if {[llength $path]} {
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                    puts $out [format "%s %s %s %s %.4f" $kind $name $clock_pin $edge $arrival]
                }
            }
        }
    }
}
close $out
