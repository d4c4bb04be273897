VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 34020 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_lane_0.u_sram_sum.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 22680 ) N ;
- u_lane_0.u_sram_sumsq.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 1757550 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 1000000 ) E ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000080 100 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ;
END NETS
END DESIGN
