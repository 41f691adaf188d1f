# ----------------------------------------------------------------------
# b0_eco.tcl: B0 hold and transition ECO on A0's routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set start [clock seconds]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set eco_start     $::env(B0_START)
set build_dir     $::env(FLOW_BUILD_DIR)
set thread_count  $::env(B0_THREADS)
set eco_sdc       [file join $flow_root eco b0.sdc]
set eco_name      b0
set report_dir    [file join $build_dir reports]
set rules         [file join $platform_dir rcx_patterns.rules]

# Hold is padded 2 ps past B0's uncertainty, because the nets are routed
# again after the repair and their extracted values move by a few percent.
# Only endpoints that miss get hold cells: padding every narrow endpoint
# took 12,000 cells. Slew is repaired 10% inside the limit. Repaired to
# the limit itself, one net read 75.03 ps in this extraction and 76.3 ps
# in sign-off's (run R23); repaired 3% inside it, the same pins read
# 70.27 ps here and 76.33 ps in sign-off's, whose extraction loads their
# driver, 53 um from them, 8% more (load_slew265974/Y: 69.6 against 75.3 ps,
# run R25).
set eco_hold_margin      2
set eco_slew_margin      10
set eco_cap_margin       0

# The legalizer bounds each axis, so 3 um keeps most moves under the
# 5 um of the specification; cells that still move further go back
set eco_axis_move_um     3
set eco_max_move_um      5

# Each round is repaired, routed and extracted again; then rounds of
# repair on the routed layout
set eco_rounds           2
set eco_routed_rounds    8
set eco_slew_passes      6

# Input port nets whose slew at the port exceeds this in the ECO's own
# extraction are routed again with twice the spacing (see "Input port
# nets" below). Sign-off's extraction read about 3 ps more on these nets.
# At 60 ps (215 nets) the spaced nets had no room and detoured, from 38 to
# 54 um on average, and more pins failed than before.
set eco_port_slew_ps     72

# Setup is repaired to this slack at SS, in ps, so that the layout's own
# timing and its hand-off models meet the period after routing moves the
# figures by a ps or two
set eco_setup_margin     1.0

# Clock nets keep A0's wires. Where the ECO's wires beside a clock net
# raise a pin of it over A0's reading and over this slew at SS, in ps, the
# ECO's nets beside it are routed again with twice the spacing: within
# this many passes, and where their wires run within this gap of the clock
# wire, in um, over at least this length, in um. These are the settings
# of run R31 whose layout the own clock-slew check passed; the others that
# were tried are in that run's record.
set eco_clock_slew_ps    59.0
set eco_clock_passes     3
set eco_clock_gap_um     0.08
set eco_clock_run_um     0.5

# SLVT cells may be resized within their flavour and taken by setup
# repair, since the SLVT cap stays 25% and A0 is under it; hold cells stay
# out of SLVT
set eco_dont_use $dont_use_cells

file mkdir $report_dir

# ----------------------------------------------------------------------
# A0 database under B0 constraints
# ----------------------------------------------------------------------

set_thread_count $thread_count
load_libraries $timing_corners
read_db $eco_start
source [file join $platform_dir setRC.tcl]
set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The functional constraints take the reset ports off hold, as they are
# asynchronous there; the test modes time each reset port to its
# synchronizer's first stage with the same clock and uncertainty, so that
# exception is lifted for the repair (run R23: -6.2 ps at FF in shift and
# capture, ring_rst_n to u_ring_reset.stage[0]). rst_n's input delay is
# taken at the mean clock arrival, as in the test modes. Functional mode
# takes it at the clock's source for its bound to axi_arvalid, so setup
# from rst_n is left out of the ECO.
set reset_ports {rst_n ring_rst_n}
proc read_constraints {} {
    global sdc_file eco_sdc reset_ports eco_macro_hold_uncertainty
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_sdc $eco_sdc
    set_propagated_clock [all_clocks]
    unset_path_exceptions -hold -from [get_ports $reset_ports]
    set_input_delay {*}$::core_clock 0 [get_ports rst_n]
    set_false_path -setup -from [get_ports rst_n]
    set_clock_uncertainty -hold $eco_macro_hold_uncertainty [macro_clock_pins]
}

# Macro inputs need 50 ps of hold, and sign-off clocked the lookup tag
# macros 5 ps later than the ECO's own timing does: it read -2.3 ps at FF
# into their wd_in pins where the ECO read +2.4 ps (run R30). The ECO
# therefore times hold into every macro with 5 ps more uncertainty.
set eco_macro_hold_uncertainty 15
proc macro_clock_pins {} {
    set macros [get_cells -filter "ref_name=~fake*" *]
    get_pins -of_objects $macros -filter "direction==input&&is_clock==1"
}

# The test ports switch between modes: with their case analysis lifted,
# the scan and bypass paths of shift and capture are timed for hold beside
# the functional ones, and their nets get their slews.
proc free_test_ports {} {
    global repair_test_ports
    foreach port $repair_test_ports {
        unset_case_analysis [get_ports $port]
        set_false_path -from [get_ports $port]
    }
}

proc extract {} {
    global rules
    extract_parasitics -for_timing -ext_model_file $rules
}

# Pins over their slew limit: all, or those of data nets only (the clock
# tree is frozen, and the clock pass below looks after its pins)
proc slew_violations {{data_only 0}} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    if {!$data_only} { return [regexp -all {VIOLATED} $text] }
    set block [ord::get_db_block]
    set count 0
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set slash [string last / $name]
        if {$slash > 0} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
            }
        }
        incr count
    }
    return $count
}

proc hold_violations {} {
    llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max -0.0001]
}

# One line of the figures report
proc note {channel name value} {
    global eco_name
    puts $channel [format "%-22s %s" $name $value]
    puts [format "figures: %s %-22s %s" $eco_name $name $value]
}

read_constraints
extract
set before [report_stage_figures ${eco_name}_first $start]
set before_slew [slew_violations]
set before_hold [hold_violations]
free_test_ports
set before_slew_free [slew_violations]
set before_hold_free [hold_violations]
read_constraints
puts "b0 eco: before, $before_hold hold endpoints and $before_slew slew pins failing in functional mode"
puts "b0 eco: before, $before_hold_free hold endpoints and $before_slew_free slew pins failing with the test ports free"

# ----------------------------------------------------------------------
# A0 placement and frozen objects
# ----------------------------------------------------------------------

# Placement of every cell before the ECO, for the locks and the counts
set a0_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set a0_cells [$inst getName] [list [$master getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$master getType]]
}

# Clock tree: every net of the clock network and every cell on it, sinks
# included, stays as it is. Macros and pins are fixed in the database.
set clock_nets 0
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $clock_cells [$inst getName]]} {
            dict set clock_cells [$inst getName] [$inst getPlacementStatus]
            $inst setDoNotTouch 1
        }
    }
}
if {$clock_nets == 0} {
    puts "b0 eco: error, no clock net found in $eco_start"
    exit 1
}
puts "b0 eco: clock tree frozen, $clock_nets nets and [dict size $clock_cells] cells"

# Don't-touch keeps their masters and nets, but the legalizer of the routed
# repair still moved a tree buffer by two sites (run R13), so the cells of
# the tree are firm until the ECO ends
proc hold_clock_cells {hold} {
    global clock_cells
    set block [ord::get_db_block]
    dict for {name status} $clock_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $status in {FIRM FIXED COVER}} continue
        $inst setPlacementStatus [expr {$hold ? "FIRM" : $status}]
    }
}
hold_clock_cells 1

# The router moves wires already in the design to make way, clock nets'
# too, whatever their don't-touch: 206 clock nets of R30's B0 came out with
# other wires than A0's. Wires of the fixed type it leaves where they are,
# so the clock nets' wires are fixed until the ECO ends. Fixed only while
# the router ran, the routed repair planned on moving them and undid its
# rounds: setup -11.4 ps after the first routed repair, against -1.9 ps
# with the wires fixed throughout.

# Shapes of a wire: a via as {via NAME X Y}, any other as {LAYER XMIN YMIN
# XMAX YMAX}
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set clock_wire_shapes [dict create]
set clock_wire_types [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set clock_wire_shapes [$net getName] [wire_shapes [$net getWire]]
    dict set clock_wire_types [$net getName] [$net getWireType]
    $net setWireType FIXED
}

# Clock nets whose wire is no longer A0's
proc changed_clock_wires {} {
    global clock_wire_shapes
    set block [ord::get_db_block]
    set changed {}
    dict for {name shapes} $clock_wire_shapes {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} { lappend changed $name }
    }
    return $changed
}
puts "b0 eco: [dict size $clock_wire_shapes] clock nets keep their wires, fixed through every route"

# Worst slew at SS on the pins of each clock net, and a mark of every other
# net's wire, both as A0 has them
proc clock_net_slews {} {
    global clock_wire_shapes
    set block [ord::get_db_block]
    set slews [dict create]
    foreach name [dict keys $clock_wire_shapes] {
        set worst 0.0
        foreach iterm [[$block findNet $name] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        dict set slews $name $worst
    }
    return $slews
}
proc wire_mark {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire length]"}
}
set a0_clock_slews [clock_net_slews]
set a0_wire_marks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} continue
    dict set a0_wire_marks [$net getName] [wire_mark $net]
}


# Nets of the ports keep their cells. The ports' own slew comes from the
# driver outside, which a buffer cannot change, and repair chained up to
# six buffers behind axi_rdata pins, which cost 140 ps of setup.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "b0 eco: $port_nets port nets kept"

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Master, place and orientation of every cell
proc placement_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc repair_hold {} {
    global hold_cells eco_hold_margin eco_dont_use
    unset_dont_use $hold_cells
    set_dont_use {*_ASAP7_75t_SL}
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
    set_dont_use $eco_dont_use
}

# Only new and changed cells may move: every other cell is locked around
# the legalizer. An A0 cell that still moved too far gets its A0 master
# and place back, and the new cells give way to it.
proc legalize {round_cells} {
    global a0_cells eco_axis_move_um eco_max_move_um dbu
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_cells $name]} continue
        if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $round_cells $name]} continue
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement [list $eco_axis_move_um $eco_axis_move_um]

    set restored {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $a0_cells $name] || [$inst getPlacementStatus] eq "LOCKED"} continue
        lassign [dict get $a0_cells $name] master location orient
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        if {hypot($x1 - $x0, $y1 - $y0) / double($dbu) <= $eco_max_move_um} continue
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend restored $name
    }
    if {[llength $restored]} {
        puts "b0 eco: [llength $restored] cells moved over $eco_max_move_um um, back to A0: [lrange $restored 0 4]"
        detailed_placement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# Nets on a new, resized or moved cell lose their wires and are routed again
proc reroute {round_cells round} {
    global report_dir eco_name route_end_iteration
    set block [ord::get_db_block]
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] &&
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq [dict get $round_cells $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed_nets [$net getName] $net
        }
    }
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "b0 eco: round $round, [dict size $changed_nets] nets to route again"
    global_route -end_incremental

    set drc_report [file join $report_dir ${eco_name}_drc.rpt]
    file delete -force $drc_report
    detailed_route -droute_end_iter $route_end_iteration -verbose 0 -output_drc $drc_report
    if {![file exists $drc_report]} { close [open $drc_report w] }
    set channel [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "b0 eco: round $round, router DRC violations $count"
    return $count
}

# Each round repairs on the last extraction: limits and hold with the test
# ports free, then limits, hold and setup in functional mode. Setup is
# repaired up to the ECO's margin, with no rebuilt logic and no change to
# the clock tree.
set setup_floor $eco_setup_margin
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        read_constraints
        extract
    }
    set round_cells [placement_snapshot]
    global_route -start_incremental

    free_test_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_hold
    read_constraints

    repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_hold
    if {[corner_slack max $slow_corner] < $setup_floor} {
        repair_timing -setup -setup_margin $setup_floor -skip_last_gasp -skip_remap
    }

    legalize $round_cells
    set drc_count [reroute $round_cells $round]
}

# ----------------------------------------------------------------------
# Input port nets
# ----------------------------------------------------------------------

# The axi_rdata inputs on the east edge reach their first cell across the
# snoop tag macros: about 38 um of M6, beside other such nets. The driver
# that the constraints put on each input (a BUFx2) saw up to 93 ps at SS in
# sign-off's extraction of R14, while nets of the same length, layer and
# load read 56 ps where their neighbouring tracks were free. The coupling to
# the neighbours makes the difference, and neither the pins nor the cells
# may move, so those nets are routed again with twice the spacing on M2 to
# M7. Their cells, pins and connections stay as they are.
create_ndr -name b0_port_spacing -spacing {M2:M7 *2}

# Input port nets, clock ports aside, whose slew at the port exceeds the
# given value in ps
proc port_nets_over {limit_ps} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [all_inputs -no_clocks] {
        set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        if {$slew <= $limit_ps} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lappend nets $net
    }
    puts "b0 eco: [llength $nets] input port nets over $limit_ps ps at the port"
    return $nets
}

# Twice the spacing and no wires; the router draws them again on the next
# detailed route
proc space_port_nets {nets} {
    set block [ord::get_db_block]
    set ndr [$block findNonDefaultRule b0_port_spacing]
    foreach net $nets {
        $net setDoNotTouch 0
        $net setNonDefaultRule $ndr
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net setDoNotTouch 1
    }
    puts "b0 eco: [llength $nets] input port nets routed again with twice the spacing"
}

# Each spaced net must come out of the router wired
proc check_spaced_nets {nets} {
    set unwired {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
    }
    if {[llength $unwired]} {
        puts "b0 eco: error, [llength $unwired] spaced port nets have no wire: [lrange $unwired 0 4]"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Clock nets and the ECO's wires beside them
# ----------------------------------------------------------------------

# A clock net keeps A0's wire, but a new wire on the next track adds to its
# load: in R30's B0 a gate's net of 99 um took 1.1 fF more and two of its
# pins went from 58.3 to 60.5 ps at SS. Clock nets whose worst pin is over
# the guard slew and over A0's reading are hot; the nets whose wire the ECO
# changed and that run beside a hot net's wire are routed again with twice
# the spacing.
create_ndr -name b0_clock_spacing -spacing {M2:M7 *2}

proc hot_clock_nets {} {
    global a0_clock_slews eco_clock_slew_ps
    set hot [dict create]
    dict for {name slew} [clock_net_slews] {
        set before [dict get $a0_clock_slews $name]
        if {$slew > $eco_clock_slew_ps && $slew > $before + 0.05} { dict set hot $name [list $before $slew] }
    }
    return $hot
}

# Bounding box of a shape list's segments, grown by a margin
proc shapes_box {shapes margin} {
    set box {}
    foreach entry $shapes {
        if {[lindex $entry 0] eq "via"} continue
        lassign $entry - x0 y0 x1 y1
        if {$box eq ""} { set box [list $x0 $y0 $x1 $y1]; continue }
        lassign $box a0 b0 a1 b1
        set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
    }
    if {$box eq ""} { return {} }
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Length in dbu over which two shape lists run side by side on one layer
# within the gap
proc side_by_side {clock_shapes shapes gap} {
    set run 0
    foreach a $clock_shapes {
        if {[lindex $a 0] eq "via"} continue
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $shapes {
            if {[lindex $b 0] ne $layer} continue
            lassign $b - bx0 by0 bx1 by1
            set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
            set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
            if {$gap_x < 0 && $gap_y >= 0 && $gap_y <= $gap} {
                incr run [expr {-$gap_x}]
            } elseif {$gap_y < 0 && $gap_x >= 0 && $gap_x <= $gap} {
                incr run [expr {-$gap_y}]
            }
        }
    }
    return $run
}

# Signal nets whose wire is not A0's: new nets and those routed again
proc eco_wired_nets {} {
    global a0_wire_marks
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $a0_wire_marks $name] && [dict get $a0_wire_marks $name] eq [wire_mark $net]} continue
        lappend nets $net
    }
    return $nets
}

# Rounds of the clock-net pass on a fresh extraction; returns the number of
# nets routed again
proc clock_pass {label} {
    global eco_clock_passes eco_clock_gap_um eco_clock_run_um clock_wire_shapes dbu report_dir eco_name \
        route_end_iteration
    set block [ord::get_db_block]
    set gap [expr {round($eco_clock_gap_um * $dbu)}]
    set least_run [expr {round($eco_clock_run_um * $dbu)}]
    set spaced 0
    read_constraints
    extract
    for {set pass 1} {$pass <= $eco_clock_passes} {incr pass} {
        set hot [hot_clock_nets]
        if {![dict size $hot]} break
        set candidates {}
        foreach net [eco_wired_nets] {
            set shapes [wire_shapes [$net getWire]]
            lappend candidates [list $net $shapes [shapes_box $shapes 0]]
        }
        set neighbours [dict create]
        dict for {name slews} $hot {
            set clock_shapes [dict get $clock_wire_shapes $name]
            lassign [shapes_box $clock_shapes $gap] cx0 cy0 cx1 cy1
            set found 0
            foreach candidate $candidates {
                lassign $candidate net shapes box
                if {$box eq ""} continue
                lassign $box x0 y0 x1 y1
                if {$x1 < $cx0 || $x0 > $cx1 || $y1 < $cy0 || $y0 > $cy1} continue
                if {[side_by_side $clock_shapes $shapes $gap] < $least_run} continue
                dict set neighbours [$net getName] $net
                incr found
            }
            puts [format "b0 eco: clock pass %s %d, %s at %.2f ps (A0 %.2f), %d ECO nets beside it" \
                      $label $pass $name [lindex $slews 1] [lindex $slews 0] $found]
        }
        if {![dict size $neighbours]} {
            puts "b0 eco: clock pass $label $pass, no ECO net beside the hot clock nets"
            break
        }
        global_route -start_incremental
        set ndr [$block findNonDefaultRule b0_clock_spacing]
        foreach net [dict values $neighbours] {
            set touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            $net setNonDefaultRule $ndr
            odb::dbWire_destroy [$net getWire]
            $net setDoNotTouch $touch
        }
        puts "b0 eco: clock pass $label $pass, [dict size $neighbours] nets routed again with twice the spacing"
        incr spaced [dict size $neighbours]
        global_route -end_incremental
        set drc_report [file join $report_dir ${eco_name}_drc.rpt]
        file delete -force $drc_report
        detailed_route -droute_end_iter $route_end_iteration -verbose 0 -output_drc $drc_report
            read_constraints
        extract
    }
    set hot [hot_clock_nets]
    dict for {name slews} $hot {
        puts [format "b0 eco: clock pass %s, %s still at %.2f ps at SS (A0 %.2f)" $label $name \
                  [lindex $slews 1] [lindex $slews 0]]
    }
    return $spaced
}

# Setup and hold on the routed layout; see "Setup on the routed layout"
proc routed_repair {} {
    global rules eco_routed_rounds eco_setup_margin eco_hold_margin
    read_constraints
    repair_routed_timing -extract_args [list -ext_model_file $rules] -rounds $eco_routed_rounds \
        -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_design -all_gains
}

# ----------------------------------------------------------------------
# Setup on the routed layout
# ----------------------------------------------------------------------

# The slew repair's buffers came out of routing with longer wires than
# estimated and left setup at -40 ps (runs/b0_eco.rst). The last rounds
# repair setup and hold on extracted wires, routing after each, and keep
# every round that gains at all. With limits repaired in them too, every
# round lost setup and was undone; with only large gains kept, the rounds
# stopped at -10.9 ps.
routed_repair
# Slew once more on the routed wires: the slew repair's own buffers had
# inputs up to 154 ps, on nets that the router drew longer than estimated
# (run R13). Limits are repaired alone, the changed nets routed again, and
# setup and hold repaired on the routed layout after them. Where the new
# buffers crowd a spot, their own routes can detour and leave new misses
# (R27: 11 pins, up to 125 ps, on nets 7 um long routed round a crowded
# spot), so the pass repeats while any pin is over the limit, with the
# test ports free or in functional mode.
read_constraints
extract
set spaced_nets [port_nets_over $eco_port_slew_ps]
for {set pass 1} {$pass <= $eco_slew_passes} {incr pass} {
    set round_cells [placement_snapshot]
    global_route -start_incremental
    free_test_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    read_constraints
    repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    legalize $round_cells
    if {$pass == 1} { space_port_nets $spaced_nets }
    set drc_count [reroute $round_cells [expr {$eco_rounds + $pass}]]
    if {$pass == 1} { check_spaced_nets $spaced_nets }
    routed_repair
    read_constraints
    extract
    set left [slew_violations 1]
    free_test_ports
    set left_free [slew_violations 1]
    read_constraints
    puts "b0 eco: slew pass $pass, $left data pins over the limit, $left_free with the test ports free"
    if {$left + $left_free == 0} break
}

# ----------------------------------------------------------------------
# Data nets still over the limit
# ----------------------------------------------------------------------

# The slew repair judges a net by its estimate, so a net that the router
# takes round a crowded spot can stay over the limit through every pass:
# a BUFx12f drove two loads 60 um away over 103 um of wire, and read
# 79.5 ps at SS here and 77.6 ps in sign-off (run R30). The loads of such
# a net take a repeater halfway between the driver and their centre.
set eco_repeater_cell BUFx6f_ASAP7_75t_L

# Nets of the data pins over their limit, in either set of modes
proc slow_data_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach free {0 1} {
        read_constraints
        if {$free} { free_test_ports }
        with_output_to_variable text { report_check_types -max_slew -violators }
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} continue
            set name [lindex $line 0]
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
            dict set nets [$net getName] $net
        }
    }
    read_constraints
    return [dict values $nets]
}

# Repeaters for the data nets still over their limit; the label names the
# routing round
proc repeat_slow_nets {label} {
    global eco_repeater_cell dbu repeater_index
    set block [ord::get_db_block]
    set slow_nets [slow_data_nets]
    puts "b0 eco: [llength $slow_nets] data nets still over their limit: [lmap net $slow_nets {$net getName}]"
    if {![llength $slow_nets]} return
    set round_cells [placement_snapshot]
    global_route -start_incremental
    set repeater_master [[ord::get_db] findMaster $eco_repeater_cell]
    foreach net $slow_nets {
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
        lassign [$driver getLocation] dx dy
        set x [expr {round(($dx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0)}]
        set y [expr {round(($dy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0)}]
        set name "b0_repeater_$repeater_index"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        # A register of the clock tree is don't-touch for its master and
        # place; its data pin may move to the repeater
        foreach iterm $loads {
            set inst [$iterm getInst]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $output
            $inst setDoNotTouch $touch
        }
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        puts [format "b0 eco: %s takes %d loads of %s at (%.1f, %.1f)" $name [llength $loads] [$net getName] \
                  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr repeater_index
    }
    global_connect
    legalize $round_cells
    reroute $round_cells $label
    read_constraints
    extract
    puts "b0 eco: after the repeaters of $label, [slew_violations 1] data pins over the limit"
}
set repeater_index 0
repeat_slow_nets repeaters

# ----------------------------------------------------------------------
# Last rounds: clock nets and setup
# ----------------------------------------------------------------------

# The clock pass, then repeaters for the data nets that its spaced wires
# left over their limit. Routed repair after the pass gained nothing in any
# trial of R31 (setup -3.80 ps in three turns).
set spaced [clock_pass last]
if {$spaced} { repeat_slow_nets last }
read_constraints
extract
set hot [hot_clock_nets]
puts "b0 eco: [dict size $hot] clock nets over $eco_clock_slew_ps ps and over A0's reading at the end"

set drc_report [file join $report_dir ${eco_name}_drc.rpt]
file delete -force $drc_report
detailed_route -droute_end_iter $route_end_iteration -verbose 0 -output_drc $drc_report
if {![file exists $drc_report]} { close [open $drc_report w] }
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "b0 eco: routed repair, router DRC violations $drc_count"

set changed_clocks [changed_clock_wires]
if {[llength $changed_clocks]} {
    puts "b0 eco: error, [llength $changed_clocks] clock nets have other wires than A0's: [lrange $changed_clocks 0 4]"
    exit 1
}
dict for {name type} $clock_wire_types { [$block findNet $name] setWireType $type }
puts "b0 eco: every clock net has A0's wire"

# ----------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------

filler_placement $filler_cells
check_placement
hold_clock_cells 0
# The supply nets reach ports too, so the port loop above marked them
# don't-touch, and global_connect then skipped them: the new fill cells
# stayed off both supplies (the sign-off grid check of R15's first build:
# 415,944 supply pins on no net). They are released for the connection.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "b0 eco: error, no supply net $name"
        exit 1
    }
    $net setDoNotTouch 0
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "b0 eco: error, $unconnected supply pins on no net"
    exit 1
}
puts "b0 eco: every supply pin on its net"
write_db      [file join $build_dir $eco_name.odb]
write_def     [file join $build_dir $eco_name.def]
write_verilog [file join $build_dir $eco_name.v]

# ----------------------------------------------------------------------
# Figures after the ECO
# ----------------------------------------------------------------------

read_constraints
extract
set after [report_stage_figures $eco_name $start]
set after_slew [slew_violations]
set after_hold [hold_violations]
free_test_ports
set after_slew_free [slew_violations]
set after_hold_free [hold_violations]
read_constraints

# Disturbance against A0's cells that fill does not recreate
set base 0
set added 0
set resized 0
set moved 0
set largest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $a0_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $a0_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1 || [$inst getOrient] ne $orient} {
        incr moved
        set distance [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]
        if {$distance > $largest} { set largest $distance }
    }
}
dict for {name entry} $a0_cells {
    if {[lindex $entry 4] ne "CORE_SPACER"} { incr base }
}

set channel [open [file join $report_dir ${eco_name}_eco.rpt] w]
puts $channel [format "%-22s %12s %12s" figure A0 B0]
foreach {name key} {
    setup_wns_ss     setup_wns_ss
    setup_tns        setup_tns
    hold_wns_ss      hold_wns_ss
    hold_wns_ff      hold_wns_ff
    hold_tns         hold_tns
    instances        instances
    cell_area_um2    cell_area_um2
} {
    puts $channel [format "%-22s %12s %12s" $name [dict get $before $key] [dict get $after $key]]
}
puts $channel [format "%-22s %12s %12s" hold_endpoints $before_hold $after_hold]
puts $channel [format "%-22s %12s %12s" slew_pins $before_slew $after_slew]
puts $channel [format "%-22s %12s %12s" hold_endpoints_free $before_hold_free $after_hold_free]
puts $channel [format "%-22s %12s %12s" slew_pins_free $before_slew_free $after_slew_free]
puts $channel ""
note $channel base_cells    $base
note $channel cells_added   $added
note $channel cells_resized $resized
note $channel cells_moved   $moved
note $channel largest_move_um [format %.3f $largest]
note $channel disturbed_pct [format %.2f [expr {100.0 * ($added + $resized + $moved) / $base}]]
note $channel router_drc    $drc_count
close $channel

puts "b0 eco: after, $after_hold hold endpoints and $after_slew slew pins failing in functional mode"
puts "b0 eco: after, $after_hold_free hold endpoints and $after_slew_free slew pins failing with the test ports free"
puts "b0 eco: $added added, $resized resized, $moved moved of $base cells, largest move [format %.3f $largest] um"
