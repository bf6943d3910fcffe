VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 600000 ) ;
COMPONENTS 14 ;
    - u_surv.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 400000 ) E ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 500000 10000 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 520000 30000 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 40000 60000 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 60000 60000 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 80000 100000 ) N ;
    - f6 sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - f7 sg13g2_sdfrbpq_1 + PLACED ( 120000 140000 ) N ;
    - f8 sg13g2_sdfrbpq_1 + PLACED ( 100000 520000 ) N ;
    - in0 sg13g2_buf_1 + PLACED ( 200000 3780 ) N ;
    - in1 sg13g2_buf_1 + PLACED ( 210000 3780 ) N ;
    - in2 sg13g2_buf_1 + PLACED ( 220000 3780 ) N ;
    - in3 sg13g2_buf_1 + PLACED ( 230000 3780 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 200000 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 210000 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 220000 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 230000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 300000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 310000 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 320000 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 330000 500 ) N ;
    - job_valid + NET job_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -500 ) ( 120 500 )
        + FIXED ( 450000 599500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -300000 ) ( 1000 300000 )
        + FIXED ( 450000 300000 ) N ;
END PINS
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in0 A ) + USE SIGNAL ;
    - head0 ( in0 X ) ( f0 SCD ) + USE SIGNAL ;
    - f0_to_f1 ( f0 Q ) ( f1 SCD ) ( f4 SCD ) + USE SIGNAL ;
    - f1_to_f2 ( f1 Q ) ( f2 SCD ) + USE SIGNAL ;
    - scan_out[0] ( f2 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( in1 A ) + USE SIGNAL ;
    - head1 ( in1 X ) ( f3 SCD ) + USE SIGNAL ;
    - scan_out[1] ( f4 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( in2 A ) + USE SIGNAL ;
    - head2 ( in2 X ) ( f5 SCD ) + USE SIGNAL ;
    - f5_to_f6 ( f5 Q ) ( f6 SCD ) + USE SIGNAL ;
    - scan_out[2] ( f6 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( in3 A ) + USE SIGNAL ;
    - head3 ( in3 X ) ( f7 SCD ) + USE SIGNAL ;
    - scan_out[3] ( f7 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 450000 0 ) ( 450000 600000 ) ;
END SPECIALNETS
END DESIGN
