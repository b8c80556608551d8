source flow/settings_compact.tcl

set clock_reset_tracks 10
set pin_edge_stripes 1
set pin_edge_density 50
set topmetal1_strap_offset 20.62
set synchronizer_adjacent 1
set clock_sinks_fixed 1
set place_density 0.70
set place_routability_target 0.85
set place_routability_max_density ""
set place_overflow ""
set place_seed 1
set place_padding {}
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_diameter 60
