# DESIGN
# The derivative has a top of its own, so its netlist is named after it
set design fbd_2048
set netlist $build_dir/synth/$design.v
set sram_masters {
    RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x8_c2_bm_bist
}

# FLOORPLAN
# The outline was derived from the frozen RTL by the statement's rule (887,594 um2 of cells with scan flops and
# 1,082,070 um2 of macros at 56%, 1.5:1) and is fixed with it, as the specification's derivative outline gives
set core_width 2297.28
set core_height 1534.68
set die_area_max 3700000

# Macro strips by data flow (plan B of two judged at placement and global route). North: co-registration, the label
# table with its high columns, and the label memory beside labeling. South: the two row buffers side by side, which the
# median window reads on every beat, centred so that the clock channel between them lies at the middle of the die.
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_1024x32_c2_bm_bist north R0
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    M5 u_column_macro RM_IHPSG13_2P_256x8_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_1024x16_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_1024x32_c2_bm_bist south MX
    M2 u_line2_ram RM_IHPSG13_2P_1024x32_c2_bm_bist south MX
}
set south_align centre
set clock_channel_pair {M1 M2}

# Every second row of the bands in front of the pin edges is blocked, which both placers keep to
set pin_edge_stripes 1

# PINS
set clock_reset_tracks 10

# POWER GRID
# Strap centres lie on the global router's 7.2 um gcell boundaries, at 28.8 + 36 k um from the die origin with the
# core at 10.08 um. The via stacks under a strap then take their vertical tracks from two gcell columns evenly,
# instead of up to 10 tracks from one column as at a pitch of 75.6 um.
set topmetal1_strap_pitch 72.0
set topmetal1_strap_offset 18.72
set topmetal1_extra_straps {}

# DUPLICATION
# Derived again from this level's runs (the specification's derivative section): the tree took 0.60 ns from the
# worst path before its repair, extraction nothing, repair's margin 0.05 ns
set duplication_slack 0.65

# PLACE
set place_routability_target 0.85
# Seeds 1 to 4 were all routed and judged by the same checks (run r37). Only seed 4 kept the clock tree stage's repair
# from moving over a tenth of the other cells, and it gave the most setup slack.
set place_seed 4
# With the fold of merged labels the repair after the tree moved 35.6% of the other cells again on seed 4 (run r45),
# as on seeds 1 to 3 before, so it runs without its own cell moves, as in the hand-off level (run r41). The options
# that name the layout tool stand in tools/.
source tools/handoff_repair.tcl
set synchronizer_adjacent 1
# The 1024-word read paths keep about 0.2 ns at 8.70 ns, and every 100 um between a read pin and its register costs
# about 0.04 ns of it
set capture_at_pins 1
set capture_reach 60.0

# SPARE CELLS
# About 46 to 52 of the core's 250 um tiles hold 200 cells or more after global placement or lie where the tiles leave
# a place farther than 200 um from a group, so 60 groups, about 1.2% of the placed cells, leave some for the named units
set spare_groups 60
set spare_cover_tile 250.0
set spare_cover_cells 200
set spare_focus_tile 150.0
set spare_focus {
    u_label.u_table.* 2
    u_background.u_median.* 1
    u_decomp*.u_divider.* 1
}
set spare_reach 250.0
# The south-west corner holds little but the ring, scan and test pins, whose buffers come after the pool, so groups
# also go wherever a cell or a port lies over 200 um from every group, leaving 50 um for legalization and repair
set spare_cover_reach 200.0
set spare_masters {
    sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_a22oi_1
    sg13g2_sdfrbpq_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8

# CLOCK TREE
# No tree cell drives more than eight loads, which a buf_8 drives within the slew aim
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_sinks_fixed 1
# Each SRAM read clock arrives no later than its earliest capture register and at most 0.3 ns ahead of their mean,
# which adds to the read path and the SRAM input hold and costs only address and data setup, which keep about 5 ns
set sram_clock_lead {0.0 0.3}
