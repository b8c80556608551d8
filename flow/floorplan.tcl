source flow/settings.tcl
source $build_dir/floorplan/placement.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_views
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $rc_file

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# MACROS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach place $macro_places {
    lassign $place master key x y orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && $key in [split [$inst getName] ./]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $key, found [llength $found]"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# KEEP-OUTS
# Rows under the macros and their halos go, so no cell can be legalized there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# Row pieces left in the blocked slivers between halos reach no supply strap
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $sliver_limit * $dbu} {
        odb::dbRow_destroy $row
    }
}
foreach box $hard_blockages {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach box $partial_blockages {
    lassign $box x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
}

# PINS
foreach place $pin_places {
    lassign $place name layer x y
    if {$layer eq $pin_layer_vertical} {
        set size [list 0.2 $pin_length]
    } else {
        set size [list $pin_length 0.2]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

save_stage floorplan
