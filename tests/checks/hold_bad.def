VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 22680 ) ;
COMPONENTS 16 ;
    - u_count\[0\] sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_count\[1\] sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - u_count\[2\] sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 20160 0 ) N ;
    - _102_ sg13g2_xor2_1 + PLACED ( 20160 3780 ) FS ;
    - _103_ sg13g2_a21oi_1 + PLACED ( 20160 7560 ) N ;
    - _104_ sg13g2_inv_1 + PLACED ( 20160 11340 ) FS ;
    - _105_ sg13g2_buf_1 + PLACED ( 20160 15120 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 11340 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 5760 11340 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 11520 11340 ) FS ;
    - hold4 sg13g2_buf_1 + PLACED ( 0 15120 ) N ;
    - hold5 sg13g2_buf_1 + PLACED ( 2880 15120 ) N ;
    - hold6 sg13g2_dlygate4sd1_1 + PLACED ( 5760 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 30720 0 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 30720 3780 ) FS ;
END COMPONENTS
END DESIGN
