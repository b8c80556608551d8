source flow/settings_2048.tcl

# PLAN A
# The strips of fbd: the first row buffer on the north edge and the second on the south edge around the median window,
# the label memory at the north-east corner and the label table with its high columns on the south edge
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_1024x32_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_1024x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_1024x16_c2_bm_bist north R0
    M2 u_line2_ram RM_IHPSG13_2P_1024x32_c2_bm_bist south MX
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist south MX
    M5 u_column_macro RM_IHPSG13_2P_256x8_c2_bm_bist south MX
}
set south_align east
set clock_channel_pair {M2 M4}
