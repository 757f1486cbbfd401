# Layout that breaks the floorplan and scan rules, for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ganga_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1998240 1546020 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4121 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1530900 FS DO 4121 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_tapm0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1397710 ) E ;
    - u_tapm1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1285330 1397710 ) N ;
    - u_tapm2.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 228310 ) FS ;
    - u_tapm3.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1285330 228310 ) FS ;
    - u_hist0.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10080 1200000 ) N ;
    - u_hist1.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10080 1061220 ) FS ;
    - u_hist2.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10080 700000 ) N ;
    - u_hist3.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10080 450000 ) FS ;
    - u_train.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 900000 11340 ) FS ;
    - u_soft.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 11340 ) FS ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 900000 900000 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 920000 900000 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 940000 900000 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 960000 900000 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 980000 900000 ) N ;
    - b0 sg13g2_buf_1 + PLACED ( 120000 1180000 ) N ;
END COMPONENTS
PINS 8 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1998240 800000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 900000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 310000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 320000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 330000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 340000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 200000 1541020 ) N
      + PORT
        + LAYER TopMetal1 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 600000 1541020 ) N
      + PORT
        + LAYER TopMetal1 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 1000000 1541020 ) N
      + PORT
        + LAYER TopMetal1 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 1400000 1541020 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - q0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - q1 ( f1 Q ) ( f2 SCD ) + USE SIGNAL ;
    - q2 ( f2 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f3 SCD ) + USE SIGNAL ;
    - q3 ( f3 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) ( b0 A ) ( b0 A ) ( b0 A ) ( b0 A ) + USE SIGNAL ;
END NETS
END DESIGN
