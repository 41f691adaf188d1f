# ----------------------------------------------------------------------
# floorplan_pin_rows.def: rows cut 10 um short of a macro's pin edge
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 3240 40500 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 40770 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 3240 96390 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 3240 96660 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_bank0.u_lookup_tag.u_ram fakeram7_64x256 + FIXED ( 100000 50000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( u_bank0.u_lookup_tag.u_ram clk ) ;
    - lookup_we ( u_bank0.u_lookup_tag.u_ram we_in ) ;
END NETS
END DESIGN
