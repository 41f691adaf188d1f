VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_first fakeram_256x128 + FIXED ( 10000 2000 ) N ;
    - u_second fakeram_256x128 + FIXED ( 20000 2000 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) FS ;
END COMPONENTS
END DESIGN
