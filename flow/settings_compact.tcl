# FLOORPLAN
# The compact outline keeps the die within 2.30 mm2 at 1.5:1. The core is the largest on the site and row grid that
# does so, which starts at 68% utilization (the specification's Compact outline section).
set core_utilization 0.68
set core_width 1829.76
set core_height 1217.16

# PLACE
set place_density 0.70

# SPARE CELLS
# Each group holds the common gates and one scan flop with reset, with tie cells for their inputs. Half the groups
# follow the placed cells and half the registers of the label table, the median window and the dividers, where most
# of the control and arithmetic lies.
set spare_groups 48
set spare_tile 150.0
set spare_focus {u_label.u_table.* u_background.u_median.* u_decomp*.u_divider.*}
set spare_focus_share 0.5
set spare_masters {
    sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_a22oi_1
    sg13g2_sdfrbpq_1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8
