# a macro piled onto a small core, and a cell of a master no LEF has
VERSION 5.8 ;
DESIGN pwlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 583 BY 74 STEP 480 3780 ;
COMPONENTS 3 ;
    - u_bank0.u_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - u_align.state\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 250080 200340 ) N ;
    - u_align.unknown sg13g2_nand5_1 + PLACED ( 260160 200340 ) N ;
END COMPONENTS
END DESIGN
