# COMMON
set design fbd
# Each speed grade has its own constraints and build folder, named after its sign-off configuration
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : $design}]
# A test run keeps its stages in a folder of its own
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$config"}]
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
set sdc_func constraints/$config.sdc
set sdc_shift constraints/${config}_shift.sdc
set site CoreSite
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# FLOORPLAN
# Macro strips by data flow, each macro as label, instance key, master, strip and orientation, west to east in its
# strip: co-registration, row buffers and labels along the north edge, the second row buffer and the label table
# along the south edge. Pins on the bottom edge of every SRAM face the core.
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_512x16_c2_bm_bist north R0
    M2 u_line2_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist south MX
}
# The south strip stands flush east, centred in the core or from a given x, with the clock channel between the named
# pair of south macros, or between the only two
set south_align east
set clock_channel_pair {}
set core_utilization 0.56
# The outline was derived from the frozen RTL at 56% and is fixed with it (the specification's Outline section)
set core_width 2001.60
set core_height 1334.34
set core_aspect 1.5
set utilization_tolerance 0.04
set aspect_tolerance 0.2
set die_margin_x 10.08
set die_margin_y 11.34
# Largest die area in um2 that a derived outline may give. Empty sets no limit.
set die_area_max {}
set macro_halo 20.0
set clock_channel 42.0
# Gaps between macros or a macro and the core edge narrower than this are blocked whole
set sliver_limit 100.0
set pin_edge_band 40.0
set pin_edge_density 50
set pin_edge_stripes 0
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_length 1.0
set pin_pitch_min 4.2
# Vertical tracks between clk and rst_n in the south channel. The released levels keep 8 (3.84 um), under the pitch
# of the spread pins.
set clock_reset_tracks 8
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
# TopMetal1 strap centres lie on the global router's 7.2 um gcell boundaries, at 28.8 + 36 k um from the die origin with
# the core at 10.08 um. A strap inside one gcell leaves that column few vertical tracks under its via stacks, where the
# base level's hold buffers overflowed the router by one track at the 75.6 um pitch.
set topmetal1_strap_pitch 72.0
set topmetal1_strap_offset 18.72
# Single TopMetal1 straps beside the repeated ones, each as net and centre in um from the die origin; empty for none.
# The VDD strap at 14.4 um feeds the rails of the west strip, where VDD's first strap would otherwise stand 54.7 um
# into the core.
set topmetal1_extra_straps {VDD 14.4}

# PLACE
set place_density 0.66
set place_pad_left 0
set place_pad_right 0
# Share of the routing capacity that a routability-driven placement aims at where routes crowd; empty keeps the
# placer's default. Without it the label table's logic left overflowing gcells after the router's iterations at both
# grades' base levels once it gained its fold of merged labels.
set place_routability_target 0.85
# Highest density that the swelling of crowded cells may leave in a bin; empty keeps the placer's default
set place_routability_max_density ""
# Share of the cell area that may stay in overfull bins when global placement ends; empty keeps the placer's default
set place_overflow ""
# Seed of the placer's random choices; empty keeps the placer's default
set place_seed ""
# Sites of room on each side of the cells that match a pattern, as pattern and sites
set place_padding {}
set synchronizer_adjacent 0
# A level may move every register that captures SRAM read data to the free place nearest its macro pin, and
# requires each to stand within capture_reach um of the pin after legalization
set capture_at_pins 0
set capture_reach 60.0

# SPARE CELLS
# A level that carries spare cells for metal-only ECOs sets their groups in its own settings
set spare_groups 0
set spare_pattern spare_*
# Distance in um within which a level also covers the cells and ports that the covering tiles leave out; empty for none
set spare_cover_reach {}

# DUPLICATION
# A register is copied when its sinks span more than duplication_span um (half perimeter of their box) and its slack
# after placement is under duplication_slack ns. The specification derives both from the slow corner's wire delay.
set duplication_span 1200.0
set duplication_slack 0.55
set duplication_max_copies 3
# Copies of a synchronizer stage could resolve apart, so these are never copied
set duplication_keep {*.stage1$* *.stage2$*}
# Registers watched for fanout across the die, by name
set duplication_watch {
    coefficients {coefficient_bank*}
    thresholds {u_background.*threshold* u_background.*min_area*}
    counters {*column* *beat_count* *row_number* *rows_seen* *row_parity*}
}

# CLOCK TREE
set port_buffer sg13g2_buf_2
set port_buffer_pattern {sg13g2_buf_*}
set fast_corner fast_1p32V_m40C
set fast_libs $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set sram_fast_corner fast_1p32V_m55C
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# The library's fanout limit of 8 holds on the leaves of the tree too
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
# Least lead in ns of each SRAM read clock over its earliest capture register, and most over their mean, at the slow
# corner, which the clock report holds a level to. Empty reports the leads without a bound.
set sram_clock_lead {}
set clock_sinks_fixed 0
set setup_margin 0.05
# Further options of every repair before detailed routing, for trials of the repair's own moves
set repair_extra_options {}
# Hold slack that repair aims for beyond the constraints before detailed routing. Routing and extraction took about
# 0.06 ns of it at the SRAM inputs, which the repair on the routed layout makes up.
set hold_margin 0.1
set hold_buffer_percent 30

# ROUTE
# Metal2 and Metal3 keep room for pin access and detours. At 0.65 and 0.5 the label table's forward logic left
# about 90 gcell edges over capacity, and Metal3 at 0.3 still left some after the repairs. Metal4 at 0.15 left one
# vertical gcell over the same logic at 9 of 8 tracks while the layer as a whole was 28% used, so it keeps 0.1.
set layer_adjustments {Metal2 0.45 Metal3 0.25 Metal4 0.10 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_iterations 64
set rc_rules $platform_dir/rcx_patterns.rules
# The rules hold one nominal model. Sign-off times the slow corner at 1.12 times its capacitance and the fast corner
# at 0.88 times, so each extraction is written once for each corner, scaled alike.
set extraction_scale {slow 1.12 fast 0.88}

# TIMING REPAIR ON THE ROUTED LAYOUT
# Hold slack that the repair on the routed layout aims for at the fast corner. It times the parasitics that sign-off
# extracts, so the margin only covers the wires of the new cells, which the repair has to estimate. Their route took
# up to 0.01 ns of slack, and 0.05 ns leaves room for a larger repair after a netlist change.
set routed_hold_margin 0.05
# Setup slack that the same repair aims for first. Detailed routing lengthened single nets behind drive-1 cells by
# up to 0.5 ns against the global-route estimate (run r10, u_label.looked_forward), which the repair before routing
# could not see, so paths under 0.3 ns are resized or buffered on the extracted wires.
set routed_setup_margin 0.3

# DECAP
# Decap cells go in before detailed routing, beside the clock tree's drivers, so that the router sees their Metal1.
# The rest of each row gets plain fill after routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LEVEL
# A level with a layout of its own overrides the settings above from the file that LEVEL_SETTINGS names
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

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

# LOGICAL FANOUT
# Cells that only repeat or invert a signal, as a dict of master name to buffer or inverter
proc repeater_masters {} {
    set masters {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer]} {
            dict set masters [get_name $cell] buffer
        } elseif {[get_property $cell is_inverter]} {
            dict set masters [get_name $cell] inverter
        }
    }
    return $masters
}

# Place of a pin or port in DBU
proc pin_place {term} {
    if {[catch {$term getInst}]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Input pins and output ports that a net reaches through buffers and inverters, each as {term x y} in DBU.
# Scan inputs are left out, because the chains are stitched after duplication and are static in function.
proc logical_sinks {net repeaters} {
    set sinks {}
    set seen [dict create $net 1]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list $bterm {*}[pin_place $bterm]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
                continue
            }
            set inst [$iterm getInst]
            if {![dict exists $repeaters [[$inst getMaster] getName]]} {
                lappend sinks [list $iterm {*}[pin_place $iterm]]
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend pending $next
                }
            }
        }
    }
    return $sinks
}

# Registers whose data input a macro's outputs drive through buffers and inverters, each as {output register}
proc capture_registers {macro repeaters} {
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [logical_sinks [$iterm getNet] $repeaters] {
            set term [lindex $sink 0]
            if {[catch {$term getInst} load] || [[$term getMTerm] getName] ne "D"} {
                continue
            }
            set cell [get_lib_cells -quiet */[[$load getMaster] getName]]
            if {[llength $cell] && [get_property [lindex $cell 0] is_sequential]} {
                lappend captures [list $iterm $load]
            }
        }
    }
    return $captures
}

# Width and height of the box around sinks, in microns
proc sink_box {sinks} {
    if {![llength $sinks]} {
        return {0.0 0.0}
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
        [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

# The watched group that a register name falls in, or -
proc watch_group {name} {
    dict for {group patterns} $::duplication_watch {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return -
}

# Whether a clear or preset of the register comes from a port or logic, not from a tie
proc has_reset {inst repeaters} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while 1 {
            if {[$net getBTermCount] > 0} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inputs {}
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
            # A cell without inputs is a tie
            if {![llength $inputs]} {
                break
            }
            if {[llength $inputs] > 1 || ![dict exists $repeaters [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return 0
}

# Each flip-flop's logical fanout, sink box and worst setup slack through its outputs, as a list of
# {name inst group fanout width_um height_um slack_ns reset}
proc register_figures {} {
    set repeaters [repeater_masters]
    set figures {}
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set sinks {}
        set slack ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend sinks {*}[logical_sinks [$iterm getNet] $repeaters]
            set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$slack eq "" || $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack eq ""} {
            continue
        }
        set name [string map {\\ {}} [get_full_name $cell]]
        lappend figures [list $name $inst [watch_group $name] [llength $sinks] {*}[sink_box $sinks] $slack \
            [has_reset $inst $repeaters]]
    }
    return $figures
}

proc write_register_figures {figures file} {
    set out [open $file w]
    puts $out "# register group fanout width_um height_um slack_ns reset"
    foreach record $figures {
        lassign $record name inst group fanout width height slack reset
        puts $out [format "%s %s %d %.1f %.1f %.4f %s" $name $group $fanout $width $height $slack [expr {$reset ? "yes" : "no"}]]
    }
    close $out
}

# SPARE CELLS
# No placed cell may lie farther than spare_reach from the nearest spare flop. The median distance of all cells and of
# each focus unit's registers shows where the pool is denser.
proc check_spare_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set points {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![string match $::spare_pattern [$inst getName]]} {
            lappend cells [list [string map {\\ {}} [$inst getName]] $x $y]
        } elseif {[$master getName] eq $::spare_flop} {
            lappend points $x $y
        }
    }
    set farthest 0.0
    set distances [dict create all {}]
    foreach cell $cells {
        lassign $cell name x y
        set nearest Inf
        foreach {spare_x spare_y} $points {
            set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
        }
        set nearest [expr {$nearest / $dbu}]
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell $cell
        }
        dict lappend distances all $nearest
        foreach pattern [dict keys $::spare_focus] {
            if {[string match $pattern $name]} {
                dict lappend distances $pattern $nearest
            }
        }
    }
    dict for {group values} $distances {
        set values [lsort -real $values]
        puts [format "spare cells: median distance to a spare flop, %s: %.0f um" $group [lindex $values [expr {[llength $values] / 2}]]]
    }
    puts [format "spare cells: the farthest cell, %s at (%d, %d), lies %.0f um from a spare flop" {*}$farthest_cell $farthest]
    if {$farthest > $::spare_reach} {
        error [format "a cell lies %.0f um from the nearest spare flop, over the %.0f um allowed" $farthest $::spare_reach]
    }
}

# One corner alone, for views and reports that must not mix corners
proc read_corner_views_alone {corner} {
    if {$corner eq "slow"} {
        read_liberty $::slow_libs
        set sram_corner $::slow_corner
    } elseif {$corner eq "fast"} {
        read_liberty $::fast_libs
        set sram_corner $::sram_fast_corner
    } else {
        error "unknown corner $corner"
    }
    foreach master $::sram_masters {
        read_liberty $::sram_dir/lib/${master}_$sram_corner.lib
    }
}

# The constraints without set_driving_cell, from copies in folder $dir. A timing model would otherwise count the
# port's driving cell into every arc.
proc read_model_constraints {sdc dir} {
    file mkdir $dir
    foreach file [glob [file dirname $sdc]/*.sdc] {
        set in [open $file]
        set out [open $dir/[file tail $file] w]
        foreach line [split [read $in] \n] {
            if {![string match set_driving_cell* $line]} {
                puts $out $line
            }
        }
        close $in
        close $out
    }
    read_sdc $dir/[file tail $sdc]
}

# Both corners in one session, so that repair sees setup at the slow one and hold at the fast one together
proc read_corner_views {} {
    define_corners slow fast
    read_liberty -corner slow $::slow_libs
    read_liberty -corner fast $::fast_libs
    foreach master $::sram_masters {
        read_liberty -corner slow $::sram_dir/lib/${master}_$::slow_corner.lib
        read_liberty -corner fast $::sram_dir/lib/${master}_$::sram_fast_corner.lib
    }
}

proc open_corner_stage {stage} {
    read_corner_views
    read_db $::build_dir/$stage/$::design.odb
    read_sdc $::sdc_func
    source $::rc_file
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::signal_layer_min-$::signal_layer_max
}

# The platform's RC script sets every via to a tenth of the technology LEF's resistance, and the database keeps
# that value. Extraction takes the LEF's cut resistances again, as sign-off does, because at a tenth of them the SRAM
# clock pins arrived 0.01 ns early against their launch registers.
proc use_lef_cut_resistance {} {
    set tech [ord::get_db_tech]
    set layer ""
    set count 0
    set in [open $::tech_lef]
    foreach line [split [read $in] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr count
        } elseif {[regexp {^END\s} $line]} {
            set layer ""
        }
    }
    close $in
    if {$count == 0} {
        error "no cut resistance found in $::tech_lef"
    }
}

# Extraction with the LEF's cut resistances into STEM.spef at nominal and STEM_CORNER.spef for each corner, which
# each corner then reads
proc extract_corner_parasitics {stem} {
    use_lef_cut_resistance
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $stem.spef
    foreach {corner scale} $::extraction_scale {
        set in [open $stem.spef]
        set out [open ${stem}_$corner.spef w]
        set scaled 0
        while {!$scaled && [gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
                set scaled 1
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        if {!$scaled} {
            error "$stem.spef has no capacitance unit to scale"
        }
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# Repair times the scan paths as well, so that the chains get hold repair; sign-off holds scan_en in each mode.
proc time_scan_paths {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    # scan_en itself is static in both modes, so its own paths into every flop and clock gate are not timed here
    set_false_path -from [get_ports $::scan_enable_port]
}

# Standard cells without fill: count and area in square microns
proc cell_figures {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return [list $count $area]
}

# Standard cells and macros over the core, in percent
proc utilization {cell_area} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set area $cell_area
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
}

# Markers in a congestion or violation report of the router; a missing report has none
proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    return [regexp -all -line {^violation type} [read [open $file]]]
}

# One line of figures a stage, for the run records
proc write_stage_summary {stage overflow violations antennas} {
    set file $::build_dir/$stage/summary.txt
    set out [open $file w]
    puts $out [format "%-8s %9s %9s %10s %9s %6s %9s %8s %11s %7s" stage wns_ns tns_ns hold_ns overflow drc antennas cells cell_um2 util_%]
    lassign [cell_figures] cells area
    puts $out [format "%-8s %9.3f %9.3f %10.3f %9s %6s %9s %8d %11.0f %7.1f" $stage \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast] \
        $overflow $violations $antennas $cells $area [utilization $area]]
    close $out
    puts [read [open $file]]
}
