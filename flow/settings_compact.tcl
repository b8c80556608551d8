# FLOORPLAN
# The compact outline keeps the die within 2.30 mm2 at about 1.5:1. The core is the largest on the site and row grid
# within 1% of that aspect that does so, which starts at 68% utilization (the specification's Compact outline section).
set core_utilization 0.68
set core_width 1823.52
set core_height 1224.72

# Macro strips by data flow: the two row buffers side by side on the south edge beside the median window, and the
# label table and label memory on the north edge beside labeling, with co-registration at the north-west corner
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_512x16_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
    M2 u_line2_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
}

# The detailed placer takes a partial blockage as hard, so the 50% bands in front of the pin edges stayed empty and
# their cells piled up at 90 to 100% density against them, where the macros' wires leave. Every second row of a band
# is blocked instead, which both placers keep to.
set pin_edge_stripes 1

# POWER GRID
# The global router's gcells are 7.2 um wide. A TopMetal1 strap that lies inside one gcell leaves it 6 vertical tracks
# under its via stacks, and the last overflowing gcells over the label table sat in such columns. Shifted by 0.62 um,
# three straps in four straddle a gcell edge instead of two in four, and placer seeds 1 to 4 route, where seed 1 did
# not. The columns that overflowed still hold a strap inside one gcell, so how the shift helps is not established.
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 20.62
set topmetal1_extra_straps {}

# PINS
# The clock and reset of the core stand at least the spread pins' pitch apart (4.8 um)
set clock_reset_tracks 10

# PLACE
set place_density 0.70
# The label table's logic under M4 asked 103% of the tracks after global placement, and the tree and its repair added
# about 7 points there, until the repair placed every cell again. The placer aims at 85% where routes crowd, which
# leaves that room. Seeds 1 to 4 all route with these settings. Of the three that went through the sign-off's power
# check, seed 3 gave the most setup slack and the least power.
set place_routability_target 0.85
set place_seed 3
set synchronizer_adjacent 1

# SPARE CELLS
# Each group holds the common gates and one scan flop with reset, with tie cells for their inputs. One group covers
# each 250 um tile of at least 200 cells. The rest go to the label table, the median window and the two dividers,
# where most of the control and arithmetic lies, by the weights below, as a unit pattern and its weight. The label
# table spreads over a third of the middle band, so it takes the largest share.
set spare_groups 48
set spare_cover_tile 250.0
set spare_cover_cells 200
set spare_focus_tile 150.0
set spare_focus {
    u_label.u_table.* 2
    u_background.u_median.* 1
    u_decomp*.u_divider.* 1
}
set spare_reach 250.0
set spare_masters {
    sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_a22oi_1
    sg13g2_sdfrbpq_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8

# CLOCK TREE
# The buffers above the clock gates took 4.4 mW and the buf_16 roots right under the gates 0.8 mW in r19. With the
# fanout limit of 8 no tree cell drives more than eight loads, which a buf_8 drives within the slew aim, so the tree
# uses no buf_16.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_sinks_fixed 1
