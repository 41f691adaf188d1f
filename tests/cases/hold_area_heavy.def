VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
COMPONENTS 9 ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - logic_2 BUFx4_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
END COMPONENTS
END DESIGN
