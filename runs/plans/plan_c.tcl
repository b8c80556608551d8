source flow/settings_compact.tcl

# PLAN C
# Both row buffers on the south edge beside the median window, both label memories on the north edge beside labeling
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_512x16_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
    M2 u_line2_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
}
