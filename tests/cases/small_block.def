VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 370 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 370 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 370 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- clock_buffer sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
- flop0 sg13g2_dfrbpq_1 + PLACED ( 40320 11340 ) N ;
- flop1 sg13g2_dfrbpq_1 + PLACED ( 90240 15120 ) FS ;
- flop2 sg13g2_dfrbpq_1 + PLACED ( 140160 11340 ) N ;
- flop3 sg13g2_dfrbpq_1 + PLACED ( 170400 18900 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 10080 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 20160 0 ) N ;
- data + NET data + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 30240 0 ) N ;
- q0 + NET q0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 40320 40000 ) S ;
- q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 90240 40000 ) S ;
- q2 + NET q2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 140160 40000 ) S ;
- q3 + NET q3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 170400 40000 ) S ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clock_tree ( clock_buffer X ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
- rst_n ( PIN rst_n ) ( flop0 RESET_B ) ( flop1 RESET_B ) ( flop2 RESET_B ) ( flop3 RESET_B ) ;
- data ( PIN data ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ;
- q0 ( PIN q0 ) ( flop0 Q ) ;
- q1 ( PIN q1 ) ( flop1 Q ) ;
- q2 ( PIN q2 ) ( flop2 Q ) ;
- q3 ( PIN q3 ) ( flop3 Q ) ;
END NETS
END DESIGN
