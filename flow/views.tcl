source flow/settings.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ABSTRACT, NETLIST AND PARASITICS
# The parasitics of each corner are the finish stage's extraction, scaled as sign-off scales its own.
if {$view eq "layout"} {
    read_db $build_dir/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    foreach corner {slow fast} {
        file copy -force $build_dir/final/${design}_$corner.spef $view_dir/${design}_$corner.spef
    }
    exit
}

# CONSTRAINTS OF ONE MODE
# Written back by the timer, so that the view sources no other file. The parasitics are read first, so that the
# constraints choose the clock pins that stand for the mean clock arrival from the extracted timing.
if {$view in {func shift}} {
    read_corner_views_alone slow
    read_db $build_dir/final/$design.odb
    read_spef $view_dir/${design}_slow.spef
    set clock_tree_built 1
    read_sdc [set sdc_$view]
    write_sdc -digits 4 $view_dir/${design}_$view.sdc
    exit
}

# TIMING VIEW OF ONE CORNER
# Only this corner's Liberty is loaded, so the model cannot take another corner's clock-to-output times.
read_corner_views_alone $view
read_db $build_dir/final/$design.odb
set clock_tree_built 1
read_model_constraints $sdc_func $view_dir/$view
read_spef $view_dir/${design}_$view.spef

write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
report_worst_slack -max -digits 3 > $view_dir/$view/timing.txt
report_worst_slack -min -digits 3 >> $view_dir/$view/timing.txt
