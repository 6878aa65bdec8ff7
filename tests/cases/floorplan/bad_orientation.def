# spr_slice memories and pins as placed, with the green odd-row memory turned to face south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5248290 1065660 ) ;
ROW ROW_275_1 CoreSite 10080 1050840 FS DO 587 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 10080 11340 N DO 979 BY 1 STEP 480 0 ;
ROW ROW_0_3 CoreSite 1982400 11340 N DO 436 BY 1 STEP 480 0 ;
ROW ROW_0_4 CoreSite 3056640 11340 N DO 437 BY 1 STEP 480 0 ;
ROW ROW_0_6 CoreSite 4768800 11340 N DO 978 BY 1 STEP 480 0 ;
ROW ROW_275_3 CoreSite 1982400 1050840 FS DO 436 BY 1 STEP 480 0 ;
ROW ROW_275_4 CoreSite 3056640 1050840 FS DO 437 BY 1 STEP 480 0 ;
ROW ROW_275_5 CoreSite 4131360 1050840 FS DO 2306 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_coefficients.g_vertical_narrow.u_vertical_ram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 4132260 11340 ) FS ;
    - u_coefficients.u_horizontal_ram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 520260 11340 ) FS ;
    - u_position.u_mesh_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 332100 718160 ) N ;
    - u_window.u_ram_blue_even.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 3306660 718160 ) N ;
    - u_window.u_ram_blue_odd.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 3306660 11340 ) FS ;
    - u_window.u_ram_green_even.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2231940 718160 ) N ;
    - u_window.u_ram_green_odd.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2231940 11340 ) N ;
    - u_window.u_ram_red_even.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1157700 718160 ) N ;
    - u_window.u_ram_red_odd.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1157700 11340 ) FS ;
END COMPONENTS
PINS 183 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -521860 ) ( 1100 521860 )
        + LAYER TopMetal1 ( -76700 -521860 ) ( -74500 521860 )
        + LAYER TopMetal1 ( -152300 -521860 ) ( -150100 521860 )
        + LAYER TopMetal1 ( -227900 -521860 ) ( -225700 521860 )
        + LAYER TopMetal1 ( -303500 -521860 ) ( -301300 521860 )
        + LAYER TopMetal1 ( -379100 -521860 ) ( -376900 521860 )
        + LAYER TopMetal1 ( -454700 -521860 ) ( -452500 521860 )
        + LAYER TopMetal1 ( -530300 -521860 ) ( -528100 521860 )
        + LAYER TopMetal1 ( -605900 -521860 ) ( -603700 521860 )
        + LAYER TopMetal1 ( -681500 -521860 ) ( -679300 521860 )
        + LAYER TopMetal1 ( -757100 -521860 ) ( -754900 521860 )
        + LAYER TopMetal1 ( -832700 -521860 ) ( -830500 521860 )
        + LAYER TopMetal1 ( -908300 -521860 ) ( -906100 521860 )
        + LAYER TopMetal1 ( -983900 -521860 ) ( -981700 521860 )
        + LAYER TopMetal1 ( -1059500 -521860 ) ( -1057300 521860 )
        + LAYER TopMetal1 ( -1135100 -521860 ) ( -1132900 521860 )
        + LAYER TopMetal1 ( -1210700 -521860 ) ( -1208500 521860 )
        + LAYER TopMetal1 ( -1286300 -521860 ) ( -1284100 521860 )
        + LAYER TopMetal1 ( -1361900 -521860 ) ( -1359700 521860 )
        + LAYER TopMetal1 ( -1437500 -521860 ) ( -1435300 521860 )
        + LAYER TopMetal1 ( -1513100 -521860 ) ( -1510900 521860 )
        + LAYER TopMetal1 ( -1588700 -521860 ) ( -1586500 521860 )
        + LAYER TopMetal1 ( -1664300 -521860 ) ( -1662100 521860 )
        + LAYER TopMetal1 ( -1739900 -521860 ) ( -1737700 521860 )
        + LAYER TopMetal1 ( -1815500 -521860 ) ( -1813300 521860 )
        + LAYER TopMetal1 ( -1891100 -521860 ) ( -1888900 521860 )
        + LAYER TopMetal1 ( -1966700 -521860 ) ( -1964500 521860 )
        + LAYER TopMetal1 ( -2042300 -521860 ) ( -2040100 521860 )
        + LAYER TopMetal1 ( -2117900 -521860 ) ( -2115700 521860 )
        + LAYER TopMetal1 ( -2193500 -521860 ) ( -2191300 521860 )
        + LAYER TopMetal1 ( -2269100 -521860 ) ( -2266900 521860 )
        + LAYER TopMetal1 ( -2344700 -521860 ) ( -2342500 521860 )
        + LAYER TopMetal1 ( -2420300 -521860 ) ( -2418100 521860 )
        + LAYER TopMetal1 ( -2495900 -521860 ) ( -2493700 521860 )
        + LAYER TopMetal1 ( -2571500 -521860 ) ( -2569300 521860 )
        + LAYER TopMetal1 ( -2647100 -521860 ) ( -2644900 521860 )
        + LAYER TopMetal1 ( -2722700 -521860 ) ( -2720500 521860 )
        + LAYER TopMetal1 ( -2798300 -521860 ) ( -2796100 521860 )
        + LAYER TopMetal1 ( -2873900 -521860 ) ( -2871700 521860 )
        + LAYER TopMetal1 ( -2949500 -521860 ) ( -2947300 521860 )
        + LAYER TopMetal1 ( -3025100 -521860 ) ( -3022900 521860 )
        + LAYER TopMetal1 ( -3100700 -521860 ) ( -3098500 521860 )
        + LAYER TopMetal1 ( -3176300 -521860 ) ( -3174100 521860 )
        + LAYER TopMetal1 ( -3251900 -521860 ) ( -3249700 521860 )
        + LAYER TopMetal1 ( -3327500 -521860 ) ( -3325300 521860 )
        + LAYER TopMetal1 ( -3403100 -521860 ) ( -3400900 521860 )
        + LAYER TopMetal1 ( -3478700 -521860 ) ( -3476500 521860 )
        + LAYER TopMetal1 ( -3554300 -521860 ) ( -3552100 521860 )
        + LAYER TopMetal1 ( -3629900 -521860 ) ( -3627700 521860 )
        + LAYER TopMetal1 ( -3705500 -521860 ) ( -3703300 521860 )
        + LAYER TopMetal1 ( -3781100 -521860 ) ( -3778900 521860 )
        + LAYER TopMetal1 ( -3856700 -521860 ) ( -3854500 521860 )
        + LAYER TopMetal1 ( -3932300 -521860 ) ( -3930100 521860 )
        + LAYER TopMetal1 ( -4007900 -521860 ) ( -4005700 521860 )
        + LAYER TopMetal1 ( -4083500 -521860 ) ( -4081300 521860 )
        + LAYER TopMetal1 ( -4159100 -521860 ) ( -4156900 521860 )
        + LAYER TopMetal1 ( -4234700 -521860 ) ( -4232500 521860 )
        + LAYER TopMetal1 ( -4310300 -521860 ) ( -4308100 521860 )
        + LAYER TopMetal1 ( -4385900 -521860 ) ( -4383700 521860 )
        + LAYER TopMetal1 ( -4461500 -521860 ) ( -4459300 521860 )
        + LAYER TopMetal1 ( -4537100 -521860 ) ( -4534900 521860 )
        + LAYER TopMetal1 ( -4612700 -521860 ) ( -4610500 521860 )
        + LAYER TopMetal1 ( -4688300 -521860 ) ( -4686100 521860 )
        + LAYER TopMetal1 ( -4763900 -521860 ) ( -4761700 521860 )
        + LAYER TopMetal1 ( -4839500 -521860 ) ( -4837300 521860 )
        + LAYER TopMetal1 ( -4915100 -521860 ) ( -4912900 521860 )
        + LAYER TopMetal1 ( -4990700 -521860 ) ( -4988500 521860 )
        + LAYER TopMetal1 ( -5066300 -521860 ) ( -5064100 521860 )
        + LAYER TopMetal1 ( -5141900 -521860 ) ( -5139700 521860 )
        + FIXED ( 5202280 532980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -522270 ) ( 1100 522270 )
        + LAYER TopMetal1 ( -76700 -522270 ) ( -74500 522270 )
        + LAYER TopMetal1 ( -152300 -522270 ) ( -150100 522270 )
        + LAYER TopMetal1 ( -227900 -522270 ) ( -225700 522270 )
        + LAYER TopMetal1 ( -303500 -522270 ) ( -301300 522270 )
        + LAYER TopMetal1 ( -379100 -522270 ) ( -376900 522270 )
        + LAYER TopMetal1 ( -454700 -521860 ) ( -452500 522270 )
        + LAYER TopMetal1 ( -530300 -521860 ) ( -528100 522270 )
        + LAYER TopMetal1 ( -605900 -521860 ) ( -603700 522270 )
        + LAYER TopMetal1 ( -681500 -521860 ) ( -679300 522270 )
        + LAYER TopMetal1 ( -757100 -521860 ) ( -754900 522270 )
        + LAYER TopMetal1 ( -832700 -521860 ) ( -830500 522270 )
        + LAYER TopMetal1 ( -908300 -521860 ) ( -906100 522270 )
        + LAYER TopMetal1 ( -983900 -521860 ) ( -981700 522270 )
        + LAYER TopMetal1 ( -1059500 -521860 ) ( -1057300 521860 )
        + LAYER TopMetal1 ( -1135100 -521860 ) ( -1132900 521860 )
        + LAYER TopMetal1 ( -1210700 -521860 ) ( -1208500 521860 )
        + LAYER TopMetal1 ( -1286300 -521860 ) ( -1284100 521860 )
        + LAYER TopMetal1 ( -1361900 -521860 ) ( -1359700 521860 )
        + LAYER TopMetal1 ( -1437500 -521860 ) ( -1435300 521860 )
        + LAYER TopMetal1 ( -1513100 -521860 ) ( -1510900 521860 )
        + LAYER TopMetal1 ( -1588700 -521860 ) ( -1586500 521860 )
        + LAYER TopMetal1 ( -1664300 -521860 ) ( -1662100 521860 )
        + LAYER TopMetal1 ( -1739900 -521860 ) ( -1737700 521860 )
        + LAYER TopMetal1 ( -1815500 -521860 ) ( -1813300 521860 )
        + LAYER TopMetal1 ( -1891100 -521860 ) ( -1888900 521860 )
        + LAYER TopMetal1 ( -1966700 -522270 ) ( -1964500 522270 )
        + LAYER TopMetal1 ( -2042300 -522270 ) ( -2040100 522270 )
        + LAYER TopMetal1 ( -2117900 -521860 ) ( -2115700 521860 )
        + LAYER TopMetal1 ( -2193500 -521860 ) ( -2191300 521860 )
        + LAYER TopMetal1 ( -2269100 -521860 ) ( -2266900 521860 )
        + LAYER TopMetal1 ( -2344700 -521860 ) ( -2342500 521860 )
        + LAYER TopMetal1 ( -2420300 -521860 ) ( -2418100 521860 )
        + LAYER TopMetal1 ( -2495900 -521860 ) ( -2493700 521860 )
        + LAYER TopMetal1 ( -2571500 -521860 ) ( -2569300 521860 )
        + LAYER TopMetal1 ( -2647100 -521860 ) ( -2644900 521860 )
        + LAYER TopMetal1 ( -2722700 -521860 ) ( -2720500 521860 )
        + LAYER TopMetal1 ( -2798300 -521860 ) ( -2796100 521860 )
        + LAYER TopMetal1 ( -2873900 -521860 ) ( -2871700 521860 )
        + LAYER TopMetal1 ( -2949500 -521860 ) ( -2947300 521860 )
        + LAYER TopMetal1 ( -3025100 -522270 ) ( -3022900 522270 )
        + LAYER TopMetal1 ( -3100700 -522270 ) ( -3098500 522270 )
        + LAYER TopMetal1 ( -3176300 -522270 ) ( -3174100 522270 )
        + LAYER TopMetal1 ( -3251900 -521860 ) ( -3249700 521860 )
        + LAYER TopMetal1 ( -3327500 -521860 ) ( -3325300 521860 )
        + LAYER TopMetal1 ( -3403100 -521860 ) ( -3400900 521860 )
        + LAYER TopMetal1 ( -3478700 -521860 ) ( -3476500 521860 )
        + LAYER TopMetal1 ( -3554300 -521860 ) ( -3552100 521860 )
        + LAYER TopMetal1 ( -3629900 -521860 ) ( -3627700 521860 )
        + LAYER TopMetal1 ( -3705500 -521860 ) ( -3703300 521860 )
        + LAYER TopMetal1 ( -3781100 -521860 ) ( -3778900 521860 )
        + LAYER TopMetal1 ( -3856700 -521860 ) ( -3854500 521860 )
        + LAYER TopMetal1 ( -3932300 -521860 ) ( -3930100 521860 )
        + LAYER TopMetal1 ( -4007900 -521860 ) ( -4005700 521860 )
        + LAYER TopMetal1 ( -4083500 -521860 ) ( -4081300 521860 )
        + LAYER TopMetal1 ( -4159100 -521860 ) ( -4156900 521860 )
        + LAYER TopMetal1 ( -4234700 -521860 ) ( -4232500 521860 )
        + LAYER TopMetal1 ( -4310300 -521860 ) ( -4308100 521860 )
        + LAYER TopMetal1 ( -4385900 -521860 ) ( -4383700 521860 )
        + LAYER TopMetal1 ( -4461500 -521860 ) ( -4459300 521860 )
        + LAYER TopMetal1 ( -4537100 -521860 ) ( -4534900 521860 )
        + LAYER TopMetal1 ( -4612700 -521860 ) ( -4610500 521860 )
        + LAYER TopMetal1 ( -4688300 -522270 ) ( -4686100 521860 )
        + LAYER TopMetal1 ( -4763900 -522270 ) ( -4761700 521860 )
        + LAYER TopMetal1 ( -4839500 -522270 ) ( -4837300 521860 )
        + LAYER TopMetal1 ( -4915100 -522270 ) ( -4912900 522270 )
        + LAYER TopMetal1 ( -4990700 -522270 ) ( -4988500 522270 )
        + LAYER TopMetal1 ( -5066300 -522270 ) ( -5064100 522270 )
        + LAYER TopMetal1 ( -5141900 -522270 ) ( -5139700 522270 )
        + FIXED ( 5164480 532980 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2579040 1065160 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2564160 1065160 ) N ;
    - div_sync + NET div_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2549280 1065160 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2534400 1065160 ) N ;
    - line_start + NET line_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2519040 1065160 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2526720 500 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2574240 500 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2579040 500 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2583840 500 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2588640 500 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2592960 500 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2597760 500 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2602560 500 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2607360 500 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2612160 500 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2616960 500 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2531520 500 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2621760 500 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2626560 500 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2631360 500 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2636160 500 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2640960 500 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2645760 500 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2650560 500 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2654880 500 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2659680 500 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2664480 500 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2535840 500 ) N ;
    - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2669280 500 ) N ;
    - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2674080 500 ) N ;
    - out_data[32] + NET out_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2678880 500 ) N ;
    - out_data[33] + NET out_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2683680 500 ) N ;
    - out_data[34] + NET out_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2688480 500 ) N ;
    - out_data[35] + NET out_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2693280 500 ) N ;
    - out_data[36] + NET out_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2698080 500 ) N ;
    - out_data[37] + NET out_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2702880 500 ) N ;
    - out_data[38] + NET out_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2707680 500 ) N ;
    - out_data[39] + NET out_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2712480 500 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2540640 500 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2545440 500 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2550240 500 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2555040 500 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2559840 500 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2564640 500 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2569440 500 ) N ;
    - out_line + NET out_line + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2721600 500 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2716800 500 ) N ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3328800 1065160 ) N ;
    - pix_data[10] + NET pix_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2279520 1065160 ) N ;
    - pix_data[11] + NET pix_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2294400 1065160 ) N ;
    - pix_data[12] + NET pix_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2309280 1065160 ) N ;
    - pix_data[13] + NET pix_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2324160 1065160 ) N ;
    - pix_data[14] + NET pix_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2339520 1065160 ) N ;
    - pix_data[15] + NET pix_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2354400 1065160 ) N ;
    - pix_data[16] + NET pix_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1179840 1065160 ) N ;
    - pix_data[17] + NET pix_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1203360 1065160 ) N ;
    - pix_data[18] + NET pix_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1227360 1065160 ) N ;
    - pix_data[19] + NET pix_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1251360 1065160 ) N ;
    - pix_data[1] + NET pix_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3352320 1065160 ) N ;
    - pix_data[20] + NET pix_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1275360 1065160 ) N ;
    - pix_data[21] + NET pix_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1298880 1065160 ) N ;
    - pix_data[22] + NET pix_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1322880 1065160 ) N ;
    - pix_data[23] + NET pix_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1346880 1065160 ) N ;
    - pix_data[24] + NET pix_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3519840 1065160 ) N ;
    - pix_data[25] + NET pix_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3543840 1065160 ) N ;
    - pix_data[26] + NET pix_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3567360 1065160 ) N ;
    - pix_data[27] + NET pix_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3591360 1065160 ) N ;
    - pix_data[28] + NET pix_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3615360 1065160 ) N ;
    - pix_data[29] + NET pix_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3639360 1065160 ) N ;
    - pix_data[2] + NET pix_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3376320 1065160 ) N ;
    - pix_data[30] + NET pix_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3662880 1065160 ) N ;
    - pix_data[31] + NET pix_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3686880 1065160 ) N ;
    - pix_data[32] + NET pix_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2369280 1065160 ) N ;
    - pix_data[33] + NET pix_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2384160 1065160 ) N ;
    - pix_data[34] + NET pix_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2399520 1065160 ) N ;
    - pix_data[35] + NET pix_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2414400 1065160 ) N ;
    - pix_data[36] + NET pix_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2429280 1065160 ) N ;
    - pix_data[37] + NET pix_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2444160 1065160 ) N ;
    - pix_data[38] + NET pix_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2459520 1065160 ) N ;
    - pix_data[39] + NET pix_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2474400 1065160 ) N ;
    - pix_data[3] + NET pix_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3400320 1065160 ) N ;
    - pix_data[40] + NET pix_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1370880 1065160 ) N ;
    - pix_data[41] + NET pix_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1394880 1065160 ) N ;
    - pix_data[42] + NET pix_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1418400 1065160 ) N ;
    - pix_data[43] + NET pix_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1442400 1065160 ) N ;
    - pix_data[44] + NET pix_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1466400 1065160 ) N ;
    - pix_data[45] + NET pix_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1490400 1065160 ) N ;
    - pix_data[46] + NET pix_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1513920 1065160 ) N ;
    - pix_data[47] + NET pix_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1537920 1065160 ) N ;
    - pix_data[48] + NET pix_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3710880 1065160 ) N ;
    - pix_data[49] + NET pix_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3734880 1065160 ) N ;
    - pix_data[4] + NET pix_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3424320 1065160 ) N ;
    - pix_data[50] + NET pix_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3758400 1065160 ) N ;
    - pix_data[51] + NET pix_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3782400 1065160 ) N ;
    - pix_data[52] + NET pix_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3806400 1065160 ) N ;
    - pix_data[53] + NET pix_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3830400 1065160 ) N ;
    - pix_data[54] + NET pix_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3854400 1065160 ) N ;
    - pix_data[55] + NET pix_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3877920 1065160 ) N ;
    - pix_data[56] + NET pix_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2773920 1065160 ) N ;
    - pix_data[57] + NET pix_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2789280 1065160 ) N ;
    - pix_data[58] + NET pix_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2804160 1065160 ) N ;
    - pix_data[59] + NET pix_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2819040 1065160 ) N ;
    - pix_data[5] + NET pix_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3447840 1065160 ) N ;
    - pix_data[60] + NET pix_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2833920 1065160 ) N ;
    - pix_data[61] + NET pix_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2848800 1065160 ) N ;
    - pix_data[62] + NET pix_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2864160 1065160 ) N ;
    - pix_data[63] + NET pix_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2879040 1065160 ) N ;
    - pix_data[64] + NET pix_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1561920 1065160 ) N ;
    - pix_data[65] + NET pix_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1585920 1065160 ) N ;
    - pix_data[66] + NET pix_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1609440 1065160 ) N ;
    - pix_data[67] + NET pix_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1633440 1065160 ) N ;
    - pix_data[68] + NET pix_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1657440 1065160 ) N ;
    - pix_data[69] + NET pix_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1681440 1065160 ) N ;
    - pix_data[6] + NET pix_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3471840 1065160 ) N ;
    - pix_data[70] + NET pix_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1705440 1065160 ) N ;
    - pix_data[71] + NET pix_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1728960 1065160 ) N ;
    - pix_data[72] + NET pix_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3901920 1065160 ) N ;
    - pix_data[73] + NET pix_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3925920 1065160 ) N ;
    - pix_data[74] + NET pix_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3949920 1065160 ) N ;
    - pix_data[75] + NET pix_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3973440 1065160 ) N ;
    - pix_data[76] + NET pix_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3997440 1065160 ) N ;
    - pix_data[77] + NET pix_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 4021440 1065160 ) N ;
    - pix_data[78] + NET pix_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 4045440 1065160 ) N ;
    - pix_data[79] + NET pix_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 4068960 1065160 ) N ;
    - pix_data[7] + NET pix_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3495840 1065160 ) N ;
    - pix_data[80] + NET pix_data[80] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2893920 1065160 ) N ;
    - pix_data[81] + NET pix_data[81] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2908800 1065160 ) N ;
    - pix_data[82] + NET pix_data[82] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2924160 1065160 ) N ;
    - pix_data[83] + NET pix_data[83] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2939040 1065160 ) N ;
    - pix_data[84] + NET pix_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2953920 1065160 ) N ;
    - pix_data[85] + NET pix_data[85] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2968800 1065160 ) N ;
    - pix_data[86] + NET pix_data[86] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2984160 1065160 ) N ;
    - pix_data[87] + NET pix_data[87] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2999040 1065160 ) N ;
    - pix_data[88] + NET pix_data[88] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1752960 1065160 ) N ;
    - pix_data[89] + NET pix_data[89] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1776960 1065160 ) N ;
    - pix_data[8] + NET pix_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2249280 1065160 ) N ;
    - pix_data[90] + NET pix_data[90] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1800960 1065160 ) N ;
    - pix_data[91] + NET pix_data[91] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1824480 1065160 ) N ;
    - pix_data[92] + NET pix_data[92] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1848480 1065160 ) N ;
    - pix_data[93] + NET pix_data[93] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1872480 1065160 ) N ;
    - pix_data[94] + NET pix_data[94] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1896480 1065160 ) N ;
    - pix_data[95] + NET pix_data[95] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1920000 1065160 ) N ;
    - pix_data[9] + NET pix_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2264640 1065160 ) N ;
    - pix_ready + NET pix_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2504160 1065160 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2489280 1065160 ) N ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 370860 ) N ;
    - ring_in[1] + NET ring_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 417060 ) N ;
    - ring_in[2] + NET ring_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 463680 ) N ;
    - ring_in[3] + NET ring_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 509880 ) N ;
    - ring_in[4] + NET ring_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 556080 ) N ;
    - ring_in[5] + NET ring_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 602280 ) N ;
    - ring_in[6] + NET ring_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 648900 ) N ;
    - ring_in[7] + NET ring_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 150 695100 ) N ;
    - ring_out[0] + NET ring_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 370860 ) N ;
    - ring_out[1] + NET ring_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 417060 ) N ;
    - ring_out[2] + NET ring_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 463680 ) N ;
    - ring_out[3] + NET ring_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 509880 ) N ;
    - ring_out[4] + NET ring_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 556080 ) N ;
    - ring_out[5] + NET ring_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 602280 ) N ;
    - ring_out[6] + NET ring_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 648900 ) N ;
    - ring_out[7] + NET ring_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5248140 695100 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2609280 1065160 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2594400 1065160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2639040 1065160 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2653920 1065160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2669280 1065160 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2684160 1065160 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2699040 1065160 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2713920 1065160 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2729280 1065160 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2744160 1065160 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2759040 1065160 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2624160 1065160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3051840 500 ) N ;
    - scan_out[1] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3083520 500 ) N ;
    - scan_out[2] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3114720 500 ) N ;
    - scan_out[3] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3145920 500 ) N ;
    - scan_out[4] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3177120 500 ) N ;
    - scan_out[5] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3208320 500 ) N ;
    - scan_out[6] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3239520 500 ) N ;
    - scan_out[7] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3270720 500 ) N ;
END PINS
END DESIGN
