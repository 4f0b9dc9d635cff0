# pwlc floorplan with faults that check_floorplan.py must find
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1372000 2195200 ) ;
ROW ROW_102_1 CoreSite 10080 396900 N DO 864 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 2816 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 2816 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 2816 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 2816 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 2816 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 2816 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 2816 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 2816 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 2816 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 2816 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 2816 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - u_bank0.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 407745 ) N ;
    - u_bank0.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 21340 ) FS ;
    - u_bank1.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 951120 ) N ;
    - u_bank1.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 594715 ) FS ;
    - u_bank2.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 1494495 ) N ;
    - u_bank2.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 1108090 ) N ;
    - u_bank3.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 2037870 ) N ;
    - u_bank3.u_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 434880 1651465 ) FS ;
    - u_lane0.capture\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 264600 ) FS ;
    - u_lane0.capture\[10\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 12000 306180 ) N ;
    - u_lane0.capture\[10\]$_DFF_P__14306 sg13g2_tielo + SOURCE TIMING + PLACED ( 15840 313740 ) FN ;
    - u_lane0.capture\[10\]$_DFF_P__6647 sg13g2_tiehi + SOURCE TIMING + PLACED ( 18720 313740 ) FN ;
    - u_lane0.capture\[11\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 23040 302400 ) FS ;
    - u_lane0.capture\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 22560 268380 ) N ;
    - u_lane0.capture\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 11520 272160 ) FS ;
    - u_lane0.capture\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 23040 275940 ) FN ;
    - u_lane0.capture\[3\]$_DFF_P__6651 sg13g2_tiehi + SOURCE TIMING + PLACED ( 43680 275940 ) FN ;
    - u_lane0.capture\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 23040 279720 ) S ;
    - u_lane0.capture\[4\]$_DFF_P__14311 sg13g2_tielo + SOURCE TIMING + PLACED ( 42240 279720 ) S ;
    - u_lane0.capture\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 300000 280000 ) FN ;
    - u_lane0.capture\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 287280 ) FS ;
    - u_lane0.capture\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 23040 291060 ) N ;
    - u_lane0.capture\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 19680 294840 ) FS ;
    - u_lane0.capture\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 11520 298620 ) N ;
    - keepout_flop sg13g2_dfrbpq_1 + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 158 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 434700 2194840 ) N ;
    - dec_data0[0] + NET dec_data0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 264480 ) N ;
    - dec_data0[10] + NET dec_data0[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 293280 ) N ;
    - dec_data0[11] + NET dec_data0[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 296160 ) N ;
    - dec_data0[12] + NET dec_data0[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 299040 ) N ;
    - dec_data0[13] + NET dec_data0[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 301920 ) N ;
    - dec_data0[1] + NET dec_data0[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 267360 ) N ;
    - dec_data0[2] + NET dec_data0[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 270240 ) N ;
    - dec_data0[3] + NET dec_data0[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 273120 ) N ;
    - dec_data0[4] + NET dec_data0[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 276000 ) N ;
    - dec_data0[5] + NET dec_data0[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 278880 ) N ;
    - dec_data0[6] + NET dec_data0[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 281760 ) N ;
    - dec_data0[7] + NET dec_data0[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 284640 ) N ;
    - dec_data0[8] + NET dec_data0[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 287520 ) N ;
    - dec_data0[9] + NET dec_data0[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 290400 ) N ;
    - dec_data1[0] + NET dec_data1[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 807840 ) N ;
    - dec_data1[10] + NET dec_data1[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 836640 ) N ;
    - dec_data1[11] + NET dec_data1[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 839520 ) N ;
    - dec_data1[12] + NET dec_data1[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 842400 ) N ;
    - dec_data1[13] + NET dec_data1[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 845280 ) N ;
    - dec_data1[1] + NET dec_data1[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 810720 ) N ;
    - dec_data1[2] + NET dec_data1[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 813600 ) N ;
    - dec_data1[3] + NET dec_data1[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 816480 ) N ;
    - dec_data1[4] + NET dec_data1[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 819360 ) N ;
    - dec_data1[5] + NET dec_data1[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 822240 ) N ;
    - dec_data1[6] + NET dec_data1[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 825120 ) N ;
    - dec_data1[7] + NET dec_data1[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 828000 ) N ;
    - dec_data1[8] + NET dec_data1[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 830880 ) N ;
    - dec_data1[9] + NET dec_data1[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 833760 ) N ;
    - dec_data2[0] + NET dec_data2[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1351200 ) N ;
    - dec_data2[10] + NET dec_data2[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1380000 ) N ;
    - dec_data2[11] + NET dec_data2[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1382880 ) N ;
    - dec_data2[12] + NET dec_data2[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1385760 ) N ;
    - dec_data2[13] + NET dec_data2[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1388640 ) N ;
    - dec_data2[1] + NET dec_data2[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1354080 ) N ;
    - dec_data2[2] + NET dec_data2[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1356960 ) N ;
    - dec_data2[3] + NET dec_data2[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1359840 ) N ;
    - dec_data2[4] + NET dec_data2[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1362720 ) N ;
    - dec_data2[5] + NET dec_data2[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1365600 ) N ;
    - dec_data2[6] + NET dec_data2[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1368480 ) N ;
    - dec_data2[7] + NET dec_data2[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1371360 ) N ;
    - dec_data2[8] + NET dec_data2[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1374240 ) N ;
    - dec_data2[9] + NET dec_data2[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1377120 ) N ;
    - dec_data3[0] + NET dec_data3[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1894560 ) N ;
    - dec_data3[10] + NET dec_data3[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1923360 ) N ;
    - dec_data3[11] + NET dec_data3[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1926240 ) N ;
    - dec_data3[12] + NET dec_data3[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1929120 ) N ;
    - dec_data3[13] + NET dec_data3[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1932000 ) N ;
    - dec_data3[1] + NET dec_data3[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1897440 ) N ;
    - dec_data3[2] + NET dec_data3[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1900320 ) N ;
    - dec_data3[3] + NET dec_data3[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1903200 ) N ;
    - dec_data3[4] + NET dec_data3[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1906080 ) N ;
    - dec_data3[5] + NET dec_data3[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1908960 ) N ;
    - dec_data3[6] + NET dec_data3[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1911840 ) N ;
    - dec_data3[7] + NET dec_data3[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1914720 ) N ;
    - dec_data3[8] + NET dec_data3[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1917600 ) N ;
    - dec_data3[9] + NET dec_data3[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1371640 1920480 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 700080 2194840 ) N ;
    - fclk0 + NET fclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 223200 ) N ;
    - fclk1 + NET fclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 826560 ) N ;
    - fclk2 + NET fclk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1369920 ) N ;
    - fclk3 + NET fclk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1913280 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 205920 ) N ;
    - lane0_data[10] + NET lane0_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 237600 ) N ;
    - lane0_data[11] + NET lane0_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 240480 ) N ;
    - lane0_data[1] + NET lane0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 208800 ) N ;
    - lane0_data[2] + NET lane0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 211680 ) N ;
    - lane0_data[3] + NET lane0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 214560 ) N ;
    - lane0_data[4] + NET lane0_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 217440 ) N ;
    - lane0_data[5] + NET lane0_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 220320 ) N ;
    - lane0_data[6] + NET lane0_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 226080 ) N ;
    - lane0_data[7] + NET lane0_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 228960 ) N ;
    - lane0_data[8] + NET lane0_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 231840 ) N ;
    - lane0_data[9] + NET lane0_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 234720 ) N ;
    - lane1_data[0] + NET lane1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 809280 ) N ;
    - lane1_data[10] + NET lane1_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 840960 ) N ;
    - lane1_data[11] + NET lane1_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 843840 ) N ;
    - lane1_data[1] + NET lane1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 812160 ) N ;
    - lane1_data[2] + NET lane1_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 815040 ) N ;
    - lane1_data[3] + NET lane1_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 817920 ) N ;
    - lane1_data[4] + NET lane1_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 820800 ) N ;
    - lane1_data[5] + NET lane1_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 823680 ) N ;
    - lane1_data[6] + NET lane1_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 829440 ) N ;
    - lane1_data[7] + NET lane1_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 832320 ) N ;
    - lane1_data[8] + NET lane1_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 835200 ) N ;
    - lane1_data[9] + NET lane1_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 838080 ) N ;
    - lane2_data[0] + NET lane2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1352640 ) N ;
    - lane2_data[10] + NET lane2_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1384320 ) N ;
    - lane2_data[11] + NET lane2_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1387200 ) N ;
    - lane2_data[1] + NET lane2_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1355520 ) N ;
    - lane2_data[2] + NET lane2_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1358400 ) N ;
    - lane2_data[3] + NET lane2_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1361280 ) N ;
    - lane2_data[4] + NET lane2_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1364160 ) N ;
    - lane2_data[5] + NET lane2_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1367040 ) N ;
    - lane2_data[6] + NET lane2_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1372800 ) N ;
    - lane2_data[7] + NET lane2_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1375680 ) N ;
    - lane2_data[8] + NET lane2_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1378560 ) N ;
    - lane2_data[9] + NET lane2_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1381440 ) N ;
    - lane3_data[0] + NET lane3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1896000 ) N ;
    - lane3_data[10] + NET lane3_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1927680 ) N ;
    - lane3_data[11] + NET lane3_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1930560 ) N ;
    - lane3_data[1] + NET lane3_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1898880 ) N ;
    - lane3_data[2] + NET lane3_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1901760 ) N ;
    - lane3_data[3] + NET lane3_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1904640 ) N ;
    - lane3_data[4] + NET lane3_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1907520 ) N ;
    - lane3_data[5] + NET lane3_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1910400 ) N ;
    - lane3_data[6] + NET lane3_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1916160 ) N ;
    - lane3_data[7] + NET lane3_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1919040 ) N ;
    - lane3_data[8] + NET lane3_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1921920 ) N ;
    - lane3_data[9] + NET lane3_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1924800 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 94080 2194840 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 39900 2194840 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 46200 2194840 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 52080 2194840 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 57960 2194840 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 64260 2194840 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 70140 2194840 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 76020 2194840 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 81900 2194840 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 88200 2194840 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 106260 2194840 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 112140 2194840 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 118020 2194840 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 123900 2194840 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 130200 2194840 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 136080 2194840 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 141960 2194840 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 148260 2194840 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 99960 2194840 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 422940 2194840 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 212100 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 223860 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 283920 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 289800 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 296100 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 230160 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 236040 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 241920 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 247800 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 254100 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 259980 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 265860 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 272160 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 278040 360 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 217980 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 301980 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 362040 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 367920 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 373800 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 307860 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 314160 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320040 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 325920 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 331800 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 338100 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 343980 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 349860 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 356160 360 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
