source runs/trials/fbd_handoff_cell_moves_seed1.tcl

# PLAN B
# The strips of the compact level: the two row buffers side by side on the south edge, which the median window reads
# on every beat, and the label table beside the label memory on the north edge beside labeling. The south strip starts
# at the 115 MHz grade's M2, so that its clock channel and the ring pins' span, and with them every pin, stay where
# the 115 MHz grade has them.
set macro_plan {
    M0 u_coreg_ram RM_IHPSG13_2P_512x32_c2_bm_bist north R0
    M4 u_table_ram RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    M3 u_label_ram RM_IHPSG13_2P_512x16_c2_bm_bist north R0
    M1 u_line1_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
    M2 u_line2_ram RM_IHPSG13_2P_512x32_c2_bm_bist south MX
}
set south_align 581.36
