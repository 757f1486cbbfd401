VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 208 BY 1 STEP 480 0 ;
TRACKS X 420 DO 285 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 249 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 285 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 249 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 285 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 285 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 52 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 52 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 30 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 30 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 44 ;
    - delay_0 sg13g2_buf_1 + PLACED ( 47520 15120 ) FS ;
    - delay_1 sg13g2_buf_1 + PLACED ( 45600 15120 ) FS ;
    - delay_10 sg13g2_buf_1 + PLACED ( 36480 34020 ) N ;
    - delay_11 sg13g2_buf_1 + PLACED ( 35040 37800 ) FS ;
    - delay_12 sg13g2_buf_1 + PLACED ( 36960 37800 ) FS ;
    - delay_13 sg13g2_buf_1 + PLACED ( 38880 37800 ) FS ;
    - delay_14 sg13g2_buf_1 + PLACED ( 42240 41580 ) N ;
    - delay_15 sg13g2_buf_1 + PLACED ( 43200 37800 ) FS ;
    - delay_16 sg13g2_buf_1 + PLACED ( 47040 37800 ) FS ;
    - delay_17 sg13g2_buf_1 + PLACED ( 45120 37800 ) FS ;
    - delay_18 sg13g2_buf_1 + PLACED ( 50400 37800 ) FS ;
    - delay_19 sg13g2_buf_1 + PLACED ( 52320 37800 ) FS ;
    - delay_2 sg13g2_buf_1 + PLACED ( 43680 18900 ) N ;
    - delay_20 sg13g2_buf_1 + PLACED ( 55200 37800 ) FS ;
    - delay_21 sg13g2_buf_1 + PLACED ( 57120 37800 ) FS ;
    - delay_22 sg13g2_buf_1 + PLACED ( 59520 37800 ) FS ;
    - delay_23 sg13g2_buf_1 + PLACED ( 61440 37800 ) FS ;
    - delay_24 sg13g2_buf_1 + PLACED ( 64320 37800 ) FS ;
    - delay_25 sg13g2_buf_1 + PLACED ( 66240 37800 ) FS ;
    - delay_26 sg13g2_buf_1 + PLACED ( 68640 37800 ) FS ;
    - delay_27 sg13g2_buf_1 + PLACED ( 70560 37800 ) FS ;
    - delay_28 sg13g2_buf_1 + PLACED ( 74400 37800 ) FS ;
    - delay_29 sg13g2_buf_1 + PLACED ( 76320 37800 ) FS ;
    - delay_3 sg13g2_buf_1 + PLACED ( 41760 18900 ) N ;
    - delay_30 sg13g2_buf_1 + PLACED ( 78240 34020 ) N ;
    - delay_31 sg13g2_buf_1 + PLACED ( 76320 34020 ) N ;
    - delay_32 sg13g2_buf_1 + PLACED ( 80160 34020 ) N ;
    - delay_33 sg13g2_buf_1 + PLACED ( 79200 30240 ) FS ;
    - delay_34 sg13g2_buf_1 + PLACED ( 80160 26460 ) N ;
    - delay_35 sg13g2_buf_1 + PLACED ( 78240 26460 ) N ;
    - delay_36 sg13g2_buf_1 + PLACED ( 79200 22680 ) FS ;
    - delay_37 sg13g2_buf_1 + PLACED ( 77280 22680 ) FS ;
    - delay_38 sg13g2_buf_1 + PLACED ( 74880 22680 ) FS ;
    - delay_39 sg13g2_buf_1 + PLACED ( 72000 22680 ) FS ;
    - delay_4 sg13g2_buf_1 + PLACED ( 40800 22680 ) FS ;
    - delay_5 sg13g2_buf_1 + PLACED ( 42720 26460 ) N ;
    - delay_6 sg13g2_buf_1 + PLACED ( 40800 26460 ) N ;
    - delay_7 sg13g2_buf_1 + PLACED ( 38880 26460 ) N ;
    - delay_8 sg13g2_buf_1 + PLACED ( 38400 30240 ) FS ;
    - delay_9 sg13g2_buf_1 + PLACED ( 36480 30240 ) FS ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 49440 15120 ) FS ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 46560 26460 ) N ;
    - flop_2 sg13g2_dfrbpq_1 + PLACED ( 59520 26460 ) N ;
    - flop_3 sg13g2_dfrbpq_1 + PLACED ( 62400 15120 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 57120 360 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 360 ) N ;
    - q[0] + NET data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 61920 360 ) N ;
    - q[1] + NET data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 58080 360 ) N ;
    - q[2] + NET data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60960 360 ) N ;
    - q[3] + NET data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 59040 360 ) N ;
END PINS
NETS 47 ;
    - clk ( PIN clk ) ( flop_1 CLK ) ( flop_0 CLK ) ( delay_0 A ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;
    - data[1] ( PIN q[0] ) ( flop_1 D ) ( flop_0 Q ) + USE SIGNAL ;
    - data[2] ( PIN q[1] ) ( flop_2 D ) ( flop_1 Q ) + USE SIGNAL ;
    - data[3] ( PIN q[2] ) ( flop_3 D ) ( flop_2 Q ) + USE SIGNAL ;
    - data[4] ( PIN q[3] ) ( flop_3 Q ) + USE SIGNAL ;
    - late_1 ( delay_1 A ) ( delay_0 X ) + USE SIGNAL ;
    - late_10 ( delay_9 X ) ( delay_10 A ) + USE SIGNAL ;
    - late_11 ( delay_11 A ) ( delay_10 X ) + USE SIGNAL ;
    - late_12 ( delay_12 A ) ( delay_11 X ) + USE SIGNAL ;
    - late_13 ( delay_13 A ) ( delay_12 X ) + USE SIGNAL ;
    - late_14 ( delay_14 A ) ( delay_13 X ) + USE SIGNAL ;
    - late_15 ( delay_15 A ) ( delay_14 X ) + USE SIGNAL ;
    - late_16 ( delay_16 A ) ( delay_15 X ) + USE SIGNAL ;
    - late_17 ( delay_17 A ) ( delay_16 X ) + USE SIGNAL ;
    - late_18 ( delay_18 A ) ( delay_17 X ) + USE SIGNAL ;
    - late_19 ( delay_19 A ) ( delay_18 X ) + USE SIGNAL ;
    - late_2 ( delay_2 A ) ( delay_1 X ) + USE SIGNAL ;
    - late_20 ( delay_20 A ) ( delay_19 X ) + USE SIGNAL ;
    - late_21 ( delay_21 A ) ( delay_20 X ) + USE SIGNAL ;
    - late_22 ( delay_22 A ) ( delay_21 X ) + USE SIGNAL ;
    - late_23 ( delay_23 A ) ( delay_22 X ) + USE SIGNAL ;
    - late_24 ( delay_24 A ) ( delay_23 X ) + USE SIGNAL ;
    - late_25 ( delay_25 A ) ( delay_24 X ) + USE SIGNAL ;
    - late_26 ( delay_26 A ) ( delay_25 X ) + USE SIGNAL ;
    - late_27 ( delay_27 A ) ( delay_26 X ) + USE SIGNAL ;
    - late_28 ( delay_28 A ) ( delay_27 X ) + USE SIGNAL ;
    - late_29 ( delay_29 A ) ( delay_28 X ) + USE SIGNAL ;
    - late_3 ( delay_3 A ) ( delay_2 X ) + USE SIGNAL ;
    - late_30 ( delay_30 A ) ( delay_29 X ) + USE SIGNAL ;
    - late_31 ( delay_31 A ) ( delay_30 X ) + USE SIGNAL ;
    - late_32 ( delay_32 A ) ( delay_31 X ) + USE SIGNAL ;
    - late_33 ( delay_33 A ) ( delay_32 X ) + USE SIGNAL ;
    - late_34 ( delay_34 A ) ( delay_33 X ) + USE SIGNAL ;
    - late_35 ( delay_35 A ) ( delay_34 X ) + USE SIGNAL ;
    - late_36 ( delay_36 A ) ( delay_35 X ) + USE SIGNAL ;
    - late_37 ( delay_37 A ) ( delay_36 X ) + USE SIGNAL ;
    - late_38 ( delay_38 A ) ( delay_37 X ) + USE SIGNAL ;
    - late_39 ( delay_39 A ) ( delay_38 X ) + USE SIGNAL ;
    - late_4 ( delay_4 A ) ( delay_3 X ) + USE SIGNAL ;
    - late_40 ( flop_3 CLK ) ( flop_2 CLK ) ( delay_39 X ) + USE SIGNAL ;
    - late_5 ( delay_5 A ) ( delay_4 X ) + USE SIGNAL ;
    - late_6 ( delay_6 A ) ( delay_5 X ) + USE SIGNAL ;
    - late_7 ( delay_7 A ) ( delay_6 X ) + USE SIGNAL ;
    - late_8 ( delay_8 A ) ( delay_7 X ) + USE SIGNAL ;
    - late_9 ( delay_9 A ) ( delay_8 X ) + USE SIGNAL ;
    - one_ ( flop_3 RESET_B ) ( flop_2 RESET_B ) ( flop_1 RESET_B ) ( flop_0 RESET_B ) + USE POWER ;
END NETS
END DESIGN
