# ----------------------------------------------------------------------
# floorplan_pin_edge.def: IOTLB request pin on the east edge
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 427302 284850 ) ;
ROW ROW_0 asap7sc7p5t 3240 3240 FS DO 7793 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 3510 N DO 7793 BY 1 STEP 54 0 ;
TRACKS X 16 DO 6676 STEP 64 LAYER M7 ;
PINS 3 ;
    - tlb_req_valid + NET tlb_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 427290 142428 ) N ;
    - snp_req_valid + NET snp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 427290 150012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 213636 12 ) N ;
END PINS
NETS 3 ;
    - tlb_req_valid ( PIN tlb_req_valid ) ;
    - snp_req_valid ( PIN snp_req_valid ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
