VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_macro fakeram7_64x256 + FIXED ( 20000 10000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1000 1080 ) FS ;
    - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1216 1080 ) FS ;
    - u_fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1540 1080 ) FS ;
    - u_fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) FS ;
    - u_low_0 INVx1_ASAP7_75t_L + PLACED ( 2728 1080 ) FS ;
    - u_regular_0 INVx1_ASAP7_75t_R + PLACED ( 3052 1080 ) FS ;
    - u_regular_1 AND2x2_ASAP7_75t_R + PLACED ( 3376 1080 ) FS ;
END COMPONENTS
END DESIGN
