source flow/settings.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ABSTRACT
if {$view eq "abstract"} {
    read_db $build_dir/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# TIMING VIEW OF ONE CORNER
# Only this corner's Liberty is loaded, so the model cannot take another corner's clock-to-output times.
if {$view eq "slow"} {
    read_liberty $slow_libs
    set sram_corner $slow_corner
} elseif {$view eq "fast"} {
    read_liberty $fast_libs
    set sram_corner $sram_fast_corner
} else {
    error "unknown view $view"
}
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $build_dir/final/$design.odb

# The model would count the port's driving cell into every arc, so the constraints are read without it
set sdc_dir $view_dir/$view
file mkdir $sdc_dir
foreach file [glob constraints/*.sdc] {
    set in [open $file]
    set out [open $sdc_dir/[file tail $file] w]
    foreach line [split [read $in] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $out $line
        }
    }
    close $in
    close $out
}
set clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_func]
read_spef $build_dir/final/${design}_$view.spef

write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
report_worst_slack -max -digits 3 > $sdc_dir/timing.txt
report_worst_slack -min -digits 3 >> $sdc_dir/timing.txt
