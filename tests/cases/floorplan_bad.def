# M2 faces away from the core, M0 has no halo, M4 has no keep-out blockage, hi_tdata[0] and clk sit on the wrong
# edges, px_tvalid is on TopMetal2, and a supply strap runs on TopMetal2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1873920 1001700 ) ;
COMPONENTS 6 ;
    - u_coreg.u_coreg_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 770590 ) N ;
    - u_background.u_line1_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 735655 770590 ) N + HALO 20000 20000 20000 20000 ;
    - u_label.u_label_ram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1461230 770590 ) N + HALO 20000 20000 20000 20000 ;
    - u_background.u_line2_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 433520 11340 ) N + HALO 20000 20000 20000 20000 ;
    - u_label.u_table_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1161010 11340 ) FS + HALO 20000 20000 20000 20000 ;
    - u_input.beat_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 400000 ) N ;
END COMPONENTS
PINS 5 ;
    - hi_tdata[0] + NET hi_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1873420 500220 ) N ;
    - lo_tdata[0] + NET lo_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 500640 ) N ;
    - px_tvalid + NET px_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1873420 600180 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 200160 500 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 100320 500 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 10080 750590 ) ( 715570 990360 ) ;
    - PLACEMENT RECT ( 715655 750590 ) ( 1441145 990360 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 715655 710590 ) ( 1441145 750590 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 11340 ) ( 20000 990360 ) ;
END SPECIALNETS
END DESIGN
