# ----------------------------------------------------------------------
# settings.tcl: layout settings of pwc, grouped by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set flow_root    [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR)
                        : [file join $::env(FLOW_HOME) platforms asap7]}]
set build_dir    [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR)
                        : [file join $flow_root build flow]}]
set netlist      [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST)
                        : [file join $build_dir synth pwc_top.v]}]
set sdc_file     [file join $flow_root constraints func.sdc]
set top_module   pwc_top
set thread_count 8

# ----------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------

set lib_dir    [file join $platform_dir lib NLDM]
set lef_dir    [file join $platform_dir lef]
set tech_lef   [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs  [lmap flavour {L R SL} { file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

set slow_libs [list [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120
                   AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend slow_libs [file join $lib_dir asap7sc7p5t_[format $group $flavour].lib.gz]
    }
}
foreach master $macro_masters {
    lappend slow_libs [file join $lib_dir $master.lib]
}

# Repair uses no fractional sizes, which crowd pins, and no flip-flop
# without a scan twin
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
                    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

# Every stage reads the same views
proc load_libraries {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
}

proc load_stage {stage} {
    global build_dir sdc_file platform_dir dont_use_cells thread_count
    set_thread_count $thread_count
    load_libraries
    read_db [file join $build_dir $stage.odb]
    read_sdc $sdc_file
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global build_dir

    # Cells added since the grid (scan, repair, taps) join the supplies
    global_connect
    write_db  [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Standard-cell and macro area over core area at the first placement
set core_utilization 0.56
set die_aspect       1.5
set core_margin      3.24
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Macro channels in microns. A pin channel lies between the pin edges of a
# mirrored pair and keeps rows of at least 14 um between the halos, since
# shorter rows beside a macro get no tap.
set macro_halo          2.0
set pin_channel_min     18.0
set queue_channel       18.0
set queue_gap           6.0

set macro_count 32

# Macro roles by master and instance name; the separator may be / or .
set macro_roles {
    data        fakeram_256x128   {u_bank([0-3])[./]u_data([0-3])[./]u_ram$}
    lookup_tag  fakeram7_64x256   {u_bank([0-3])[./]u_lookup_tag[./]u_ram$}
    snoop_dup   fakeram7_64x256   {u_bank([0-3])[./]u_snoop_dup[./]u_ram$}
    snoop_map   fakeram7_64x256   {u_bank([0-3])[./]u_snoop_map[./]u_ram$}
    intake      fakeregfile_64x64 {u_intake[./]u_queue_(lo|hi)[./]u_ram$}
    invq        fakeregfile_32x46 {u_invq[./]u_queue_(lo|hi)[./]u_ram$}
}

set row_min_width 14.0
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_edges {
    left   {tlb_*}
    right  {snp_* axi_*}
    bottom {ring_* scan_* clk rst_n ring_clk ring_rst_n test_mode}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_corner_avoidance 10.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set power_only_layers {M8 M9}

# A third of the M7 tracks is reserved for nets that cross the block, in
# vertical stripes on the pitch of the power columns. Each column holds one
# reserved stripe and, beside it, the M7 straps and their via stacks.
set column_pitch   11.52
set reserved_layer M7
set reserved_share [expr {1.0 / 3.0}]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.120
set m5_pitch        [expr {$column_pitch / 2}]
set m6_width        0.288
set m6_pitch        [expr {$column_pitch / 2}]
set m7_width        0.544
set m7_spacing      2.0
set m8_width        1.6
set m8_pitch        [expr {$column_pitch * 2}]
set m9_width        1.6
set m9_pitch        [expr {$column_pitch * 2}]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains   16
set lockup_master DLLx1_ASAP7_75t_L
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_first_density 0.60

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density     0.60
set place_seed        1
set slew_margin       10
set cap_margin        10
set report_paths      20

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# First placement: the design as synthesized, with scan and taps
set check_utilization_tolerance 0.02
# After repair: buffers and resizing on top
set check_utilization_placed_max 0.66
set check_reserved_tolerance    0.02
set check_chain_balance         1
