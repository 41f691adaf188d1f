# ----------------------------------------------------------------------
# repair.tcl: repair of the routed database on extracted wires
# ----------------------------------------------------------------------

# First the scan order at the synchronizers' first stages is mended and
# routed, and clock nets over the slew limit get repeaters; then two
# repairs of the routed layout, each routed and extracted again:
#   1. limits of the nets that case analysis holds constant (scan_en and
#      test_mode), which sign-off judges as switching nets;
#   2. setup, hold and limits in functional mode, with hold timed from the
#      reset ports to their synchronizers' first stages as the test modes
#      time it.
# A buffer in front of the far loads of every clock net over 50 ps of
# slew moved those loads' clock arrival and left setup at -64 ps (runs/
# R08), so only nets whose far loads are over the limit get repeaters.
# Fillers come out first and go back in at the end.

source [file join [file dirname [info script]] settings.tcl]
set start [clock seconds]
load_stage route $timing_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set rules [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]

proc read_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# The test ports switch between modes, so their nets are given their
# slews; they start no timed path in this session.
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

# Data-net slew violations with the test ports free
proc test_port_slew_count {} {
    free_test_ports
    with_output_to_variable text { report_check_types -max_slew -violators }
    read_constraints
    regexp -all {VIOLATED} $text
}

# Clock pins over a slew, as {pin slew} pairs
proc clock_slew_pins {limit} {
    set found {}
    foreach pin [clock_network_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { lappend found [list $pin $slew] }
    }
    return $found
}

# ----------------------------------------------------------------------
# Scan order at the synchronizers' first stages
# ----------------------------------------------------------------------

# The scan stage stitches the chains by clock gate, and where a chain
# passes to another clock a lockup latch takes the last register's output.
# If that register is a synchronizer's first stage, the stage feeds the
# latch beside its second stage, and the synchronizer is broken (sign-off
# crossings check, run R22: scan_lockup_11_1 behind u_ring_reset.stage[0]).
# Here such a stage trades places in its chain with a register before it,
# on the routed layout: three or four pins change nets and only those nets
# are routed again, so placement and clock tree stay as they are. Mending it
# in the scan stage moved the placement and cost clock slew or setup
# (R21, trials A7 to A9).

source [file join [file dirname [info script]] first_stage.tcl]

# The scan stage never ends a chain on a first stage, so a scan output on
# one is an error here
proc first_stages_behind_lockups {} {
    set found {}
    foreach entry [first_stages_at_chain_loads] {
        lassign $entry kind load stage
        if {$kind eq "port"} { error "repair: [$load getName] ends on the first stage [$stage getName]" }
        lappend found [list $load $stage]
    }
    return $found
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# The stage F trades places with P, the nearest register before it in its
# chain that shares its clock net and is no first stage, so that every
# scan path keeps the clock nets at its ends. With N the register after P:
# before, A -> P -> B -> N ... -> E -> F -> C -> latch; after, A -> F -> C
# -> N ... -> E -> P -> B -> latch, where A, B, E and C are the nets at
# P/SI, N/SI, F/SI and the latch's D, each with the hold cells that it
# had. When P is just before F, N is F and B is E, and three pins change.
proc trade_places {latch stage} {
    set clock_net [pin_net $stage CLK]
    set next $stage
    set partner {}
    for {set step 0} {$step < 64} {incr step} {
        set source [net_source [pin_net $next SI]]
        if {[lindex $source 0] ne "inst" || ![scan_register [lindex $source 1]]} break
        set previous [lindex $source 1]
        if {[pin_net $previous CLK] eq $clock_net && ![first_stage $previous]} {
            set partner $previous
            break
        }
        set next $previous
    }
    if {$partner eq ""} {
        error "repair: no register on the clock net of [$stage getName] before it in its chain"
    }
    set net_a [pin_net $partner SI]
    set net_b [pin_net $next SI]
    set net_e [pin_net $stage SI]
    set net_c [pin_net $latch D]
    reconnect $stage SI $net_a
    if {[$next getName] eq [$stage getName]} {
        reconnect $partner SI $net_c
        set changed [list $net_a $net_b $net_c]
    } else {
        reconnect $next SI $net_c
        reconnect $partner SI $net_e
        set changed [list $net_a $net_b $net_e $net_c]
    }
    reconnect $latch D $net_b
    puts "repair: [$stage getName] trades places with [$partner getName] before [$latch getName]"
    return $changed
}

proc route_changed_nets {nets label} {
    global report_dir route_end_iteration
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set drc_report [file join $report_dir repair_${label}_drc.rpt]
    file delete -force $drc_report
    detailed_route -droute_end_iter $route_end_iteration -verbose 0 -output_drc $drc_report
    if {![file exists $drc_report]} { close [open $drc_report w] }
    set channel [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "repair: $label, [llength $nets] nets routed again, router DRC violations $count"
}

# The reset ports are asynchronous in functional mode, and its constraints
# take them off hold. In shift and capture test_mode bypasses the
# synchronizers and the tester drives the resets in step with the clocks,
# so the test modes time each reset port to its first stage for hold (run
# R22: ring_rst_n to u_ring_reset.stage[0], -1.2 ps at FF). The port's
# input delay, clock and uncertainty are the same in every mode, so with
# that exception lifted the functional constraints time the same path.
set reset_ports {rst_n ring_rst_n}
proc time_reset_hold {} {
    global reset_ports
    unset_path_exceptions -hold -from [get_ports $reset_ports]
}

proc reset_hold_slack {} {
    global fast_corner reset_ports
    time_reset_hold
    set paths [find_timing_paths -path_delay min -from [get_ports $reset_ports] -scenes $fast_corner \
                   -group_path_count 100]
    read_constraints
    if {![llength $paths]} { error "repair: no hold path from the reset ports" }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

read_constraints
extract
report_stage_figures repair_first $start
puts [format "repair: before repair, %d slew violations with the test ports free" [test_port_slew_count]]

puts [format "repair: before repair, hold from the reset ports at FF %.2f ps" [reset_hold_slack]]

remove_fillers

# ----------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------

set behind [first_stages_behind_lockups]
puts "repair: [llength $behind] first stages behind lockup latches"
if {[llength $behind]} {
    global_route -start_incremental
    set changed {}
    foreach pair $behind { lappend changed {*}[trade_places {*}$pair] }
    route_changed_nets [lsort -unique $changed] scan_order
    set left [first_stages_behind_lockups]
    if {[llength $left]} {
        puts "repair: error, [llength $left] first stages still behind lockup latches"
        exit 1
    }
    read_constraints
    extract
}

# ----------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------

# A clock net that feeds only tree cells and gates, and whose far loads see
# more slew than the aim once routed, gets a repeater on each side: the
# loads further than clock_repeater_reach from the driver move to a BUFx24
# placed halfway to their centre and fed from the net. Only those loads'
# clock comes later, by one cell, and the timing repair below takes that
# in. A trunk of 80 um from a BUFx24 to seven BUFx12, behind a crossbar
# gate that stays single, read 65.6 ps at its far end (run R27).
proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc slow_trunks {aim} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set slow 0
        set tree 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} { set tree 0 }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $aim} { set slow 1 }
        }
        if {$slow && $tree && $driver ne {} && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            lappend found $net
        }
    }
    return $found
}

set dbu [expr {double([$block getDefUnits])}]
set repeater_master [[ord::get_db] findMaster $clock_repeater_cell]
set trunks [slow_trunks $clock_slew_aim]
puts "repair: [llength $trunks] tree trunks over $clock_slew_aim ps: [lmap net $trunks {$net getName}]"
if {[llength $trunks]} {
    global_route -start_incremental
    set changed {}
    foreach net $trunks {
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
        lassign [inst_centre $driver] x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [inst_centre [$iterm getInst]] lx ly
            lappend loads [list $iterm $lx $ly [expr {abs($lx - $x) + abs($ly - $y)}]]
        }
        foreach side {-1 1} {
            set group [lmap load $loads {
                if {[lindex $load 3] > $clock_repeater_reach && ([lindex $load 1] - $x) * $side > 0} { set load } else continue
            }]
            if {![llength $group]} continue
            set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name "[$driver getName]_repeater[expr {$side > 0 ? "_east" : "_west"}]"
            set repeater [odb::dbInst_create $block $repeater_master $name]
            set output [odb::dbNet_create $block "[$net getName]_repeater[expr {$side > 0 ? "_east" : "_west"}]"]
            $output setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $output
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            set rx [expr {($x + $gx) / 2.0}]
            set ry [expr {($y + $gy) / 2.0}]
            $repeater setLocation [expr {round($rx * $dbu)}] [expr {round($ry * $dbu)}]
            $repeater setPlacementStatus PLACED
            puts [format "repair: %s takes %d loads of %s at (%.1f, %.1f)" $name [llength $group] [$net getName] $rx $ry]
            lappend changed $net $output
        }
    }
    detailed_placement
    global_connect
    route_changed_nets [lsort -unique $changed] clock_slew
    read_constraints
    extract
    puts "repair: after the repeaters, [llength [slow_trunks $clock_slew_aim]] tree trunks over $clock_slew_aim ps"
}

# ----------------------------------------------------------------------
# Round 1: limits on the test ports' nets
# ----------------------------------------------------------------------

# Setup repair is held off here (a margin far below zero) since the test
# ports are free; round 2 repairs setup under the real constraints.
free_test_ports
repair_routed_timing -extract_args [list -ext_model_file $rules] -skip_hold -rounds $repair_limit_rounds \
    -setup_margin -1000 -design_args [list -slew_margin $repair_slew_margin -cap_margin $cap_margin]
read_constraints
extract
puts [format "repair: round 1, %d slew violations with the test ports free" [test_port_slew_count]]

# ----------------------------------------------------------------------
# Round 2: setup, hold and limits in functional mode
# ----------------------------------------------------------------------

time_reset_hold
unset_dont_use $hold_cells
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
    -design_args [list -case_ports -slew_margin $repair_slew_margin -cap_margin $cap_margin]
set_dont_use $hold_cells
read_constraints

# ----------------------------------------------------------------------
# Fill, check and save
# ----------------------------------------------------------------------

filler_placement $filler_cells
check_placement

# A clean check writes no report, so an old one must not survive
set drc_report [file join $report_dir repair_drc.rpt]
file delete -force $drc_report
detailed_route -droute_end_iter $route_end_iteration -verbose 0 -output_drc $drc_report
if {![file exists $drc_report]} { close [open $drc_report w] }
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "repair: router DRC violations $drc_count"

save_stage repair

read_constraints
extract
report_stage_figures repair $start
puts [format "repair: after repair, %d slew violations with the test ports free" [test_port_slew_count]]
set pins [clock_slew_pins 60]
puts [format "repair: after repair, %d clock pins over 60 ps %s" [llength $pins] \
          [lmap pair [lrange $pins 0 9] {format "%s %.1f" [get_full_name [lindex $pair 0]] [lindex $pair 1]}]]
puts [format "repair: after repair, hold from the reset ports at FF %.2f ps" [reset_hold_slack]]
puts "repair: after repair, [llength [first_stages_behind_lockups]] first stages behind lockup latches"
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -format end \
    > [file join $report_dir repair_endpoints.rpt]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir repair_paths.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir repair_hold_paths.rpt]
report_design_area > [file join $report_dir repair_area.rpt]
