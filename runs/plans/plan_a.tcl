source flow/settings_compact.tcl

# PLAN A
# The macro strips of the 2.744 mm2 levels: row buffer M1 and labels M3 beside co-registration on the north edge, the
# second row buffer M2 and the label table M4 on the south edge
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_512x16_c2_bm_bist north R0
    M2 u_line2_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist south MX
}
