VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
END VIAS
PINS 2 ;
    - clear_pin + NET clear_net + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -50 ) ( 16 50 )
        + PLACED ( 10016 9950 ) N ;
    - reserved_pin + NET crossing_net + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -50 ) ( 16 50 )
        + PLACED ( 16016 9950 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 3240 0 ) ( 7080 10000 ) ;
    - LAYER M7 RECT ( 14760 0 ) ( 18600 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10272 0 ) ( 10272 10000 )
      NEW M7 544 + SHAPE STRIPE ( 7344 0 ) ( 7344 10000 )
      NEW M7 0 + SHAPE STRIPE ( 10272 5000 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 16000 5000 ) via7_8_544_1600_21_7_78_78 ;
END SPECIALNETS
NETS 2 ;
    - clear_net ( PIN clear_pin ) + USE SIGNAL
      + ROUTED M7 ( 10016 1000 ) ( * 9950 )
      NEW M6 ( 7112 4000 ) ( 10016 * )
      NEW M6 ( 7112 4000 ) VIA67
      NEW M6 ( 10016 4000 ) VIA67 ;
    - crossing_net ( PIN reserved_pin ) + USE SIGNAL
      + ROUTED M7 ( 12016 6000 ) ( 16016 * )
      NEW M7 ( 16016 6000 ) ( * 9950 )
      NEW M6 ( 7090 2000 ) VIA67 ;
END NETS
END DESIGN
