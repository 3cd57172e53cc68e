VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_in_halo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100000 100000 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 100000 893800 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_ps0_b0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 200160 600000 ) N ;
    - u_stray sg13g2_buf_1 + PLACED ( 300000 589140 ) N ;
END COMPONENTS
END DESIGN
