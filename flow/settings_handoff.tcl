# FLOORPLAN
# The hand-off level keeps the outline of the 115 MHz grade, fixed at its RTL freeze (the specification's Outline
# section), which the shared settings give, and the locked die limit
set die_area_max 2744000

# Macro strips by data flow: plan A of the specification's hand-off floorplan, the strips of the 115 MHz grade, which
# the shared settings give (co-registration, row buffer and labels north; the second row buffer and the label table
# south, flush east)

# Every second row of the bands in front of the pin edges is blocked, which both placers keep to
set pin_edge_stripes 1

# PINS
# The clock and reset of the core stand 4.8 um apart (ten vertical tracks), at least the 4.2 um pitch of the spread
# pins, about the middle of the clock channel where the 115 MHz grade has them. No other pin moves.
set clock_reset_tracks 10

# PLACE
set place_routability_target 0.85
# Seeds 1 to 4 were routed and signed off for power by the same checks (run r41). Seed 3 gives the most setup slack
# of those under the release's power target.
set place_seed 3
set synchronizer_adjacent 1

# REPAIR
# The repair's options that name the layout tool stand in tools/
source tools/handoff_repair.tcl

# SPARE CELLS
# Groups of the common gates and a scan flop with reset, with their tie cells, over every 250 um tile of at least 200
# cells and wherever a cell, a port or a free place lies over 200 um from every group; the rest go to the named units
set spare_groups 52
set spare_cover_tile 250.0
set spare_cover_cells 200
set spare_focus_tile 150.0
set spare_focus {
    u_label.u_table.* 2
    u_background.u_median.* 1
    u_decomp*.u_divider.* 1
}
set spare_reach 250.0
set spare_cover_reach 200.0
set spare_masters {
    sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_a22oi_1
    sg13g2_sdfrbpq_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8

# CLOCK TREE
# No tree cell drives more than eight loads, which a buf_8 drives within the slew aim, so the tree uses no buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_sinks_fixed 1
# Each SRAM read clock arrives no later than its earliest capture register and at most 0.3 ns ahead of their mean
set sram_clock_lead {0.0 0.3}
