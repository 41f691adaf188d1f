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

# Hold corner (FF). The macros have a typical view only, which serves
# both corners.
set fast_libs [list [file join $lib_dir asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_FF_nldm_220122 SIMPLE_%s_FF_nldm_211120
                   AO_%s_FF_nldm_211120 OA_%s_FF_nldm_211120} {
        lappend fast_libs [file join $lib_dir asap7sc7p5t_[format $group $flavour].lib.gz]
    }
}
foreach master $macro_masters {
    lappend fast_libs [file join $lib_dir $master.lib]
}

# Typical corner (TT), for the clock slew check
set typical_libs [list [file join $lib_dir asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib]]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_TT_nldm_220122 SIMPLE_%s_TT_nldm_211120
                   AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120} {
        lappend typical_libs [file join $lib_dir asap7sc7p5t_[format $group $flavour].lib.gz]
    }
}
foreach master $macro_masters {
    lappend typical_libs [file join $lib_dir $master.lib]
}

# Repair uses no fractional sizes, which crowd pins, and no flip-flop
# without a scan twin
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
                    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

# Every stage reads the same views. With corners "slow fast" the FF views
# are read beside the SS ones, as two timing corners.
proc load_libraries {{corners {}}} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {$corners eq ""} {
        foreach lib $slow_libs { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach lib $slow_libs { read_liberty -corner [lindex $corners 0] $lib }
    foreach lib $fast_libs { read_liberty -corner [lindex $corners 1] $lib }
}

proc load_stage {stage {corners {}}} {
    global build_dir sdc_file platform_dir dont_use_cells thread_count
    set_thread_count $thread_count
    load_libraries $corners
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
# Stage figures
# ----------------------------------------------------------------------

# Worst slack of one corner from the endpoint report: setup (max) or hold (min)
proc corner_slack {delay corner} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1
    }
    set worst {}
    foreach line [split [regsub -all {\((VIOLATED|MET)\)} $text {}] \n] {
        set last [lindex $line end]
        if {[llength $line] >= 4 && [string is double -strict $last]} {
            if {$worst eq "" || $last < $worst} { set worst $last }
        }
    }
    return $worst
}

# Pins of the clock network: register and macro clock pins, and every pin
# on a net that carries a clock
proc clock_network_pins {} {
    set pins [all_registers -clock_pins]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc std_cell_area {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Hold repair with the delay cells freed for it alone; returns the count
# and area of the cells that it adds
proc repair_hold {} {
    global hold_cells hold_margin
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set existing {}
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells

    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    list $count $area
}

# Setup at SS, hold at both corners, clock tree, size and run time
proc report_stage_figures {stage start} {
    global build_dir slow_corner fast_corner
    set report [file join $build_dir reports ${stage}_figures.rpt]

    # Worst clock slew over every pin, and over the pins of cells alone
    set clock_slew 0.0
    set clock_slew_pin {}
    set cell_clock_slew 0.0
    foreach pin [clock_network_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew} {
            set clock_slew $slew
            set clock_slew_pin [get_full_name $pin]
        }
        set macro [expr {[get_property [$pin instance] ref_name] in $::macro_masters}]
        if {!$macro && $slew > $cell_clock_slew} {
            set cell_clock_slew $slew
        }
    }

    set figures [dict create \
        setup_wns_ss  [corner_slack max $slow_corner] \
        setup_wns_ff  [corner_slack max $fast_corner] \
        hold_wns_ss   [corner_slack min $slow_corner] \
        hold_wns_ff   [corner_slack min $fast_corner] \
        clock_slew_max [format %.1f $clock_slew] \
        clock_slew_pin $clock_slew_pin \
        clock_slew_cells [format %.1f $cell_clock_slew] \
        instances     [llength [[ord::get_db_block] getInsts]] \
        cell_area_um2 [format %.1f [std_cell_area]] \
        run_time_s    [expr {[clock seconds] - $start}]]
    with_output_to_variable tns { report_tns -max -digits 3 }
    dict set figures setup_tns [lindex $tns end]
    with_output_to_variable tns { report_tns -min -digits 3 }
    dict set figures hold_tns [lindex $tns end]

    set channel [open $report w]
    dict for {name value} $figures {
        puts $channel [format "%-16s %s" $name $value]
        puts [format "figures: %s %-16s %s" $stage $name $value]
    }
    foreach corner [list $slow_corner $fast_corner] {
        with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
        puts $channel "\nskew at $corner\n$text"
        with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 1 }
        puts $channel "\nhold skew at $corner\n$text"
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        puts $channel "\nlatency at $corner\n$text"
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    puts $channel "\nelectrical violations\n$text"
    close $channel
    return $figures
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Standard-cell and macro area over core area at the first placement
set core_utilization 0.56
set core_margin      3.24

# Core outline fixed at RTL freeze (die 400.788 x 267.300 um)
set frozen_core_width  394.308
set frozen_core_height 260.820
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Macro channels in microns. A pin channel lies between the pin edges of a
# mirrored pair and keeps 16 um rows between the halos for buffers and
# hold cells at the macros' pins. The taps step drops rows of 14 um or less beside a
# macro, so a halo of 2 um would leave an 18 um channel without cells.
set macro_halo          1.0
set pin_channel_min     18.0

# The snoop-tag macros stand two high. Their M4 blockages cover them whole,
# and wide metal needs 0.072 um of spacing, while placing the inner macro
# on its pins' track grid left 0.024 um between the two (4 router markers
# in run R11). The gap is two tenths of a micron.
set macro_stack_gap     0.2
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

# Longest port net from pin to cell, Manhattan (specification, section
# 7.3.1). Pins stand only where a row lies within the reach less a margin
# for the buffer's place along the row, in spans of at least 2 um.
set port_reach       17.0
set pin_reach_margin 2.0
set pin_span_min     2.0
set port_buffer_cell BUFx2_ASAP7_75t_R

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
set m8_pitch        9.6
set m9_width        1.6
set m9_pitch        9.6

# Bumps on M9, one square array for each supply with as many rows and
# columns as the core holds, centred on it. VSS bumps stand half a pitch
# east of the VDD bumps and 4.8 um north of them, each on a crossing of its
# own supply's M8 and M9 straps. A bump's 16 um pad is fed at points every
# 1.6 um along the M9 strap under it.
set bump_pitch      48.0
set bump_pad        16.0
set bump_step       1.6
set bump_layer      M9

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
# Clock tree
# ----------------------------------------------------------------------

set timing_corners {slow fast}
set slow_corner    slow
set fast_corner    fast

set cts_buffers       {BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx24_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree aims 20 ps under the 60 ps limit, since leaf slews rise by
# about that much once clock nets are routed.
set cts_max_slew      40

# The repair of the routed layout gives a tree net whose loads see more
# than this slew a repeater for its loads further than the reach (um)
set clock_slew_aim        60
set clock_repeater_reach  50.0
set clock_repeater_cell   BUFx24_ASAP7_75t_L
# A slow tree net without far loads: its driver's cell pattern and the
# strongest cell of that kind
set clock_upsize_cells    {ICG* ICGx8DC_ASAP7_75t_L BUFx* BUFx24_ASAP7_75t_L}

# Useful skew on the routed layout: registers whose D slack at SS is below
# the aim and whose own output paths keep at least useful_skew_out_min
# (ps) take a buffer of their own behind their leaf buffer. A BUFx12
# stage with up to 30 loads takes about 40 ps at SS (run R28).
set useful_skew_aim      0
set useful_skew_out_min  45
set useful_skew_limit    2000
set useful_skew_cell     BUFx12_ASAP7_75t_L

# Clock gates stand early in their subtrees, up to 230 ps ahead of the
# registers that drive their enables, and those enable paths bound setup at
# global route (run R11). The tree may spend up to 40 ps of skew where it
# pays, within 50 ps in all.
set cts_max_skew      50
set cts_useful_skew   40


# A clock gate gets a copy for each region of its registers, so that the
# registers of one copy span at most this half perimeter (um). The
# crossbar request gates and the MSR gates stay single, since their
# enables have under 70 ps to spare.
set clock_region_span 100.0
set clock_gate_single {u_xbar.* *.u_gate_msr.*}

# Macro clock offset at FF that the specification, section 8.4, asks for
set macro_clock_offset 40
set macro_clock_pins   36

# Hold is repaired toward B0's 10 ps uncertainty, 5 ps over A0's, with
# the kit's delay cells freed for hold repair alone.
set hold_margin       5
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_area_limit   0.07

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global route capacity kept back on every signal layer, the platform's
# value. Setup at global route must lie within the window of zero for the
# detailed route to run. The first full pass routes to GDS while setup
# at global route is still open by about 20 ps, so the window admits 40.
set route_layer_adjustment 0.25
set route_setup_window     40

# Routed clock nets add about 100 ps of latency and skew over the tree's
# own estimate, so repair on global routes runs at a higher effort.
set route_repair_effort    high
# Fill of every threshold flavour, since a gap beside a cell takes its implant
set filler_cells           {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                            DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_*
                            DECAPx10_ASAP7_75t_*}
set route_end_iteration    64

# ----------------------------------------------------------------------
# Repair of the routed database
# ----------------------------------------------------------------------

# The stage whose database is the final layout
set final_stage         repair

# Ports that case analysis holds constant in every mode, whose nets
# sign-off still judges for slew
set repair_test_ports   {scan_en test_mode}
set repair_limit_rounds 4

# Data nets are repaired 25% under the 100 ps limit, to B0's 75 ps, so that
# B0's change needs few edits (specification, section 8.5)
set repair_slew_margin  25

# Drivers of nets still over their limit after the repair, data or clock,
# step up these ladders, at most this many times
set repair_slew_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
    {ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
}
set repair_slew_passes  3

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------

# First placement: the design as synthesized, with scan and taps
set check_utilization_tolerance 0.02
# After repair: buffers and resizing on top
set check_utilization_placed_max 0.66
set check_reserved_tolerance    0.02
set check_chain_balance         1
