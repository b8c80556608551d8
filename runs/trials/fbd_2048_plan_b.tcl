source flow/settings_2048.tcl

# PLAN B
# The two row buffers side by side on the south edge, centred so that the clock channel between them lies at the
# middle of the die, and the label memories on the north edge beside labeling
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
