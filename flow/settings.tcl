# COMMON
set design fbd
set build_dir build/$design
# Technology and cell views are the kit's as the flow platform packs them, which the sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set slow_corner slow_1p08V_125C
set slow_libs $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file $platform_dir/setRC.tcl
set netlist $build_dir/synth/$design.v
set sdc_func constraints/fbd.sdc
set site CoreSite
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# FLOORPLAN
set core_utilization 0.56
set core_aspect 1.5
set utilization_tolerance 0.04
set aspect_tolerance 0.2
set die_margin_x 10.08
set die_margin_y 11.34
set macro_halo 20.0
set clock_channel 42.0
# Gaps between macros or a macro and the core edge narrower than this are blocked whole
set sliver_limit 100.0
set pin_edge_band 40.0
set pin_edge_density 50
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_length 1.0
set pin_pitch_min 4.2
set signal_layer_min Metal2
set signal_layer_max Metal5
set top_supply_layer TopMetal1

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_chains {clk 8 ring_clk 1}
# A synchronizer's first flop, by its RTL name
set synchronizer_first_stage {*.stage1$*}

# POWER GRID
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 37.8
# Metal5 straps sit halfway between rails, so the via stacks on the rails keep their spacing to them
set metal5_strap_offset 9.45
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 20.0

# PLACE
set place_density 0.66
set place_pad_left 0
set place_pad_right 0

# SESSION
proc read_views {} {
    read_liberty $::slow_libs
    foreach master $::sram_masters {
        read_liberty $::sram_dir/lib/${master}_$::slow_corner.lib
    }
}

proc open_stage {stage} {
    read_views
    read_db $::build_dir/$stage/$::design.odb
    read_sdc $::sdc_func
    source $::rc_file
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::signal_layer_min-$::signal_layer_max
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
}

# Each register's fanout and worst setup slack at its output, for the table of duplicated registers
proc write_register_timing {file} {
    set out [open $file w]
    puts $out "# register fanout slack_ns"
    foreach cell [all_registers -cells] {
        set output [get_pins -quiet [get_full_name $cell]/Q]
        if {$output eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $output]
        set fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        set slack [get_property $output slack_max]
        puts $out [format "%s %d %.4f" [string map {\\ {}} [get_full_name $cell]] $fanout $slack]
    }
    close $out
}
