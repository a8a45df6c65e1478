VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 800000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 3291 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 3291 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 782460 N DO 3291 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- code_rotated RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 100000 100000 ) W ;
- code_close RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 230000 300000 ) N ;
- buffer_in_halo sg13g2_buf_1 + PLACED ( 830000 351540 ) N ;
- flop_plain sg13g2_dfrbpq_1 + PLACED ( 1000000 502740 ) N ;
- flop_scan sg13g2_sdfrbpq_1 + PLACED ( 1100000 502740 ) N ;
END COMPONENTS
PINS 7 ;
- lane_data[0] + NET lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 400080 260 ) N ;
- lane_enable[0] + NET lane_enable[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 300000 260 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 500160 260 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 1000320 799740 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 1100160 799740 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 1200000 799740 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -260 ) ( 100 260 ) + FIXED ( 1300320 799740 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 790000 )
  + USE POWER ;
END SPECIALNETS
NETS 7 ;
- lane_data[0] ( PIN lane_data[0] ) ( buffer_in_halo X ) + USE SIGNAL ;
- lane_enable[0] ( PIN lane_enable[0] ) ( flop_plain Q ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) ( flop_plain CLK ) ( flop_scan CLK ) + USE CLOCK
  + ROUTED TopMetal1 ( 500160 20000 ) ( * 500000 ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_scan SCD ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_scan Q ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( flop_scan SCE ) + USE SIGNAL ;
- rst_core_n ( PIN rst_core_n ) ( flop_scan D ) ( flop_plain D ) ( buffer_in_halo A ) + USE SIGNAL ;
END NETS
END DESIGN
