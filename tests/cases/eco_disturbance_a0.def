VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_disturbance_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 24 ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic_1 INVx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - logic_2 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - logic_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - logic_4 NAND2x1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - logic_5 INVx2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - logic_6 BUFx2_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - logic_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 0 ) N ;
    - logic_8 NAND2x1_ASAP7_75t_L + PLACED ( 16000 0 ) N ;
    - logic_9 INVx2_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
    - logic_10 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - logic_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - logic_12 NAND2x1_ASAP7_75t_L + PLACED ( 4000 270 ) FS ;
    - logic_13 INVx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
    - logic_14 BUFx2_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - logic_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 270 ) FS ;
    - logic_16 NAND2x1_ASAP7_75t_L + PLACED ( 12000 270 ) FS ;
    - logic_17 INVx2_ASAP7_75t_R + PLACED ( 14000 270 ) FS ;
    - logic_18 BUFx2_ASAP7_75t_L + PLACED ( 16000 270 ) FS ;
    - logic_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - u_ram fakeregfile_32x46 + FIXED ( 30000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20000 540 ) ;
END SPECIALNETS
END DESIGN
