VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 50 ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clock_weak INVxp33_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - leaf_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - leaf_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - leaf_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - leaf_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - leaf_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - leaf_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - leaf_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - leaf_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - leaf_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - leaf_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 3240 ) N ;
    - leaf_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 3240 ) N ;
    - leaf_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 3240 ) N ;
    - leaf_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 3240 ) N ;
    - leaf_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 3240 ) N ;
    - leaf_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 3240 ) N ;
    - leaf_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 3240 ) N ;
    - leaf_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 5400 ) N ;
    - leaf_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - leaf_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 5400 ) N ;
    - leaf_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 5400 ) N ;
    - leaf_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 5400 ) N ;
    - leaf_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 5400 ) N ;
    - leaf_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 5400 ) N ;
    - leaf_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 5400 ) N ;
    - leaf_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 7560 ) N ;
    - leaf_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 7560 ) N ;
    - leaf_26 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 7560 ) N ;
    - leaf_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 7560 ) N ;
    - leaf_28 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 7560 ) N ;
    - leaf_29 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 7560 ) N ;
    - leaf_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 7560 ) N ;
    - leaf_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 7560 ) N ;
    - leaf_32 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 9720 ) N ;
    - leaf_33 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 9720 ) N ;
    - leaf_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 9720 ) N ;
    - leaf_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 9720 ) N ;
    - leaf_36 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 9720 ) N ;
    - leaf_37 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 9720 ) N ;
    - leaf_38 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 9720 ) N ;
    - leaf_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 9720 ) N ;
    - leaf_40 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 11880 ) N ;
    - leaf_41 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 11880 ) N ;
    - leaf_42 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 11880 ) N ;
    - leaf_43 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 11880 ) N ;
    - leaf_44 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 11880 ) N ;
    - leaf_45 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 11880 ) N ;
    - leaf_46 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 11880 ) N ;
    - leaf_47 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 11880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( clock_weak A ) + USE CLOCK ;
    - clock_leaves ( clock_weak Y ) ( leaf_0 CLK ) ( leaf_1 CLK ) ( leaf_2 CLK ) ( leaf_3 CLK ) ( leaf_4 CLK ) ( leaf_5 CLK ) ( leaf_6 CLK ) ( leaf_7 CLK ) ( leaf_8 CLK ) ( leaf_9 CLK ) ( leaf_10 CLK ) ( leaf_11 CLK ) ( leaf_12 CLK ) ( leaf_13 CLK ) ( leaf_14 CLK ) ( leaf_15 CLK ) ( leaf_16 CLK ) ( leaf_17 CLK ) ( leaf_18 CLK ) ( leaf_19 CLK ) ( leaf_20 CLK ) ( leaf_21 CLK ) ( leaf_22 CLK ) ( leaf_23 CLK ) ( leaf_24 CLK ) ( leaf_25 CLK ) ( leaf_26 CLK ) ( leaf_27 CLK ) ( leaf_28 CLK ) ( leaf_29 CLK ) ( leaf_30 CLK ) ( leaf_31 CLK ) ( leaf_32 CLK ) ( leaf_33 CLK ) ( leaf_34 CLK ) ( leaf_35 CLK ) ( leaf_36 CLK ) ( leaf_37 CLK ) ( leaf_38 CLK ) ( leaf_39 CLK ) ( leaf_40 CLK ) ( leaf_41 CLK ) ( leaf_42 CLK ) ( leaf_43 CLK ) ( leaf_44 CLK ) ( leaf_45 CLK ) ( leaf_46 CLK ) ( leaf_47 CLK ) + USE CLOCK ;
END NETS
END DESIGN
