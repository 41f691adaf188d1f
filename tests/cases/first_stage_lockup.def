VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN first_stage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 22 ;
    - request_enable SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - request SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_ring_reset.stage0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - flit SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_request_sync.q SDFHx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - u_request_sync.first SDFHx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - scan_lockup_0_1 DLLx1_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - u_acknowledge_sync.q SDFHx1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - acknowledge SDFHx1_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - copy_enable SDFHx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - scan_lockup_1_0 DLLx1_ASAP7_75t_L + PLACED ( 5000 3240 ) N ;
    - u_acknowledge_sync.first SDFHx1_ASAP7_75t_L + PLACED ( 7000 3240 ) N ;
    - ring_reset_buffer BUFx2_ASAP7_75t_L + PLACED ( 9000 3240 ) N ;
    - core_reset_buffer BUFx2_ASAP7_75t_L + PLACED ( 11000 3240 ) N ;
    - snapshot_inverter INVx1_ASAP7_75t_L + PLACED ( 13000 3240 ) N ;
    - copy_select AO22x1_ASAP7_75t_L + PLACED ( 15000 3240 ) N ;
    - flit_reset NOR2xp33_ASAP7_75t_L + PLACED ( 1000 5400 ) N ;
    - u_request_sync.first_reset NOR2xp33_ASAP7_75t_L + PLACED ( 3000 5400 ) N ;
    - u_request_sync.q_reset NOR2xp33_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - u_acknowledge_sync.first_reset NOR2xp33_ASAP7_75t_L + PLACED ( 7000 5400 ) N ;
    - u_acknowledge_sync.q_reset NOR2xp33_ASAP7_75t_L + PLACED ( 9000 5400 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7000 ) N ;
    - flit_in + NET flit_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 1000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 3000 ) N ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( request_enable CLK ) ( request CLK ) ( scan_lockup_0_0 CLK ) ( u_acknowledge_sync.q CLK ) ( u_acknowledge_sync.first CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring_reset.stage0 CLK ) ( flit CLK ) ( u_request_sync.q CLK ) ( u_request_sync.first CLK ) ( scan_lockup_0_1 CLK ) ( acknowledge CLK ) ( copy_enable CLK ) ( scan_lockup_1_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( request_enable SE ) ( request SE ) ( u_ring_reset.stage0 SE ) ( flit SE ) ( u_request_sync.q SE ) ( u_request_sync.first SE ) ( u_acknowledge_sync.q SE ) ( acknowledge SE ) ( copy_enable SE ) ( u_acknowledge_sync.first SE ) + USE SIGNAL ;
    - rst ( PIN rst ) ( core_reset_buffer A ) + USE SIGNAL ;
    - core_reset ( core_reset_buffer Y ) ( u_acknowledge_sync.first_reset A ) ( u_acknowledge_sync.q_reset A ) + USE SIGNAL ;
    - ring_rst_n ( PIN ring_rst_n ) ( u_ring_reset.stage0 D ) + USE SIGNAL ;
    - flit_in ( PIN flit_in ) ( flit_reset B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( request_enable SI ) + USE SIGNAL ;
    - request_enable_n ( request_enable QN ) ( request_enable D ) ( request SI ) ( copy_select A2 ) + USE SIGNAL ;
    - request_n ( request QN ) ( request D ) ( scan_lockup_0_0 D ) ( u_request_sync.first_reset B ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_ring_reset.stage0 SI ) + USE SIGNAL ;
    - ring_reset ( u_ring_reset.stage0 QN ) ( flit SI ) ( ring_reset_buffer A ) + USE SIGNAL ;
    - ring_reset_buffered ( ring_reset_buffer Y ) ( flit_reset A ) ( u_request_sync.first_reset A ) ( u_request_sync.q_reset A ) + USE SIGNAL ;
    - flit_d ( flit_reset Y ) ( flit D ) + USE SIGNAL ;
    - flit_n ( flit QN ) ( u_request_sync.q SI ) + USE SIGNAL ;
    - request_first_d ( u_request_sync.first_reset Y ) ( u_request_sync.first D ) + USE SIGNAL ;
    - request_first_n ( u_request_sync.first QN ) ( u_request_sync.q_reset B ) ( scan_lockup_0_1 D ) + USE SIGNAL ;
    - request_seen_d ( u_request_sync.q_reset Y ) ( u_request_sync.q D ) + USE SIGNAL ;
    - request_seen_n ( u_request_sync.q QN ) ( u_request_sync.first SI ) ( snapshot_inverter A ) ( copy_select B1 ) + USE SIGNAL ;
    - scan_lockup_0_1_q ( scan_lockup_0_1 Q ) ( u_acknowledge_sync.q SI ) + USE SIGNAL ;
    - acknowledge_first_d ( u_acknowledge_sync.first_reset Y ) ( u_acknowledge_sync.first D ) + USE SIGNAL ;
    - acknowledge_seen_d ( u_acknowledge_sync.q_reset Y ) ( u_acknowledge_sync.q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_acknowledge_sync.q QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( acknowledge SI ) + USE SIGNAL ;
    - snapshot ( snapshot_inverter Y ) ( acknowledge D ) ( copy_select A1 ) + USE SIGNAL ;
    - acknowledge_n ( acknowledge QN ) ( copy_enable SI ) ( u_acknowledge_sync.first_reset B ) + USE SIGNAL ;
    - copy_enable_d ( copy_select Y ) ( copy_enable D ) + USE SIGNAL ;
    - copy_enable_n ( copy_enable QN ) ( copy_select B2 ) ( scan_lockup_1_0 D ) + USE SIGNAL ;
    - scan_lockup_1_0_q ( scan_lockup_1_0 Q ) ( u_acknowledge_sync.first SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_acknowledge_sync.first QN ) ( u_acknowledge_sync.q_reset B ) + USE SIGNAL ;
END NETS
END DESIGN
