VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 12 ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 20160 10080 ) N ;
    - flop_2 sg13g2_dfrbpq_1 + PLACED ( 30240 10080 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 40320 10080 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 10080 13860 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 20160 13860 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 30240 13860 ) FS ;
    - hold4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 40320 13860 ) FS ;
    - hold5 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 10080 17640 ) N ;
    - delay_0 sg13g2_dlygate4sd1_1 + PLACED ( 20160 17640 ) N ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30240 17640 ) N ;
    - FILLER_1 sg13g2_decap_8 + SOURCE DIST + PLACED ( 40320 17640 ) N ;
END COMPONENTS
END DESIGN
