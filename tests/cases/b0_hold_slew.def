VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b0_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 34 ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - weak INVxp33_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - clock_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - clock_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - clock_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - clock_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - clock_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - clock_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - sink_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 3240 ) N ;
    - sink_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 3240 ) N ;
    - sink_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 3240 ) N ;
    - sink_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 3240 ) N ;
    - sink_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 3240 ) N ;
    - sink_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 3240 ) N ;
    - sink_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 5400 ) N ;
    - sink_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 5400 ) N ;
    - sink_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - sink_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 5400 ) N ;
    - sink_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 5400 ) N ;
    - sink_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 5400 ) N ;
    - sink_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 5400 ) N ;
    - sink_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 5400 ) N ;
    - sink_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 7560 ) N ;
    - sink_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 7560 ) N ;
    - sink_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 7560 ) N ;
    - sink_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 7560 ) N ;
    - sink_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 7560 ) N ;
    - sink_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 7560 ) N ;
    - sink_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 7560 ) N ;
    - sink_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 7560 ) N ;
    - sink_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 9720 ) N ;
    - sink_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 9720 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_early ( clock_root Y ) ( launch CLK ) ( clock_delay_0 A ) ( sink_0 CLK ) ( sink_1 CLK ) ( sink_2 CLK ) ( sink_3 CLK ) ( sink_4 CLK ) ( sink_5 CLK ) ( sink_6 CLK ) ( sink_7 CLK ) ( sink_8 CLK ) ( sink_9 CLK ) ( sink_10 CLK ) ( sink_11 CLK ) ( sink_12 CLK ) ( sink_13 CLK ) ( sink_14 CLK ) ( sink_15 CLK ) ( sink_16 CLK ) ( sink_17 CLK ) ( sink_18 CLK ) ( sink_19 CLK ) ( sink_20 CLK ) ( sink_21 CLK ) ( sink_22 CLK ) ( sink_23 CLK ) + USE CLOCK ;
    - clock_delay_net_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
    - clock_delay_net_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
    - clock_delay_net_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
    - clock_delay_net_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
    - clock_delay_net_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
    - clock_late ( clock_delay_5 Y ) ( capture CLK ) + USE CLOCK ;
    - launch_data ( launch QN ) ( capture D ) ( weak A ) + USE SIGNAL ;
    - weak_data ( weak Y ) ( sink_0 D ) ( sink_1 D ) ( sink_2 D ) ( sink_3 D ) ( sink_4 D ) ( sink_5 D ) ( sink_6 D ) ( sink_7 D ) ( sink_8 D ) ( sink_9 D ) ( sink_10 D ) ( sink_11 D ) ( sink_12 D ) ( sink_13 D ) ( sink_14 D ) ( sink_15 D ) ( sink_16 D ) ( sink_17 D ) ( sink_18 D ) ( sink_19 D ) ( sink_20 D ) ( sink_21 D ) ( sink_22 D ) ( sink_23 D ) + USE SIGNAL ;
    - capture_data ( capture QN ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
