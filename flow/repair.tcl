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

# Master, place and orientation of every cell, taken before an edit
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Nets on every cell that is new, resized or moved since the snapshot:
# legalizing a new or larger cell can move its neighbours
proc nets_of_changed_cells {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] &&
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq [dict get $snapshot $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict values $nets
}

proc route_changed_nets {nets label {snapshot {}}} {
    global report_dir route_end_iteration
    if {[dict size $snapshot]} {
        set nets [lsort -unique [concat $nets [nets_of_changed_cells $snapshot]]]
    }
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
# R22: ring_rst_n to u_ring_reset.stage[0], -1.2 ps at FF). With that
# exception lifted, and rst_n's input delay taken at the mean clock arrival
# as in the test modes, the functional constraints time the same paths.
# Functional mode takes rst_n at the clock's source for its bound to
# axi_arvalid, so setup from rst_n is left out meanwhile. At the source,
# the first stage read -174.9 ps of hold that no test mode has (run R30).
set reset_ports {rst_n ring_rst_n}
proc time_reset_hold {} {
    global reset_ports
    unset_path_exceptions -hold -from [get_ports $reset_ports]
    set_input_delay {*}$::core_clock 0 [get_ports rst_n]
    set_false_path -setup -from [get_ports rst_n]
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

# The price of speed that the route stage's setup repair had
source [file join $flow_root tools layout_hooks.tcl]
set_repair_price 10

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

# A slow trunk with no load beyond the reach is slow for its driver's
# strength: a gate copy of ICGx4DC drove two leaf buffers 29 and 43 um
# away at 64.8 ps (run R28). Its driver takes the strongest cell of its
# kind, and every net on the driver is routed again.
proc upsize_driver {driver} {
    global clock_upsize_cells
    set master [[$driver getMaster] getName]
    foreach {pattern target} $clock_upsize_cells {
        if {![string match $pattern $master] || $master eq $target} continue
        $driver swapMaster [[ord::get_db] findMaster $target]
        puts "repair: [$driver getName] from $master to $target"
        return [lmap iterm [$driver getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
    }
    return {}
}

set dbu [expr {double([$block getDefUnits])}]
set repeater_master [[ord::get_db] findMaster $clock_repeater_cell]
set trunks [slow_trunks $clock_slew_aim]
puts "repair: [llength $trunks] tree trunks over $clock_slew_aim ps: [lmap net $trunks {$net getName}]"
if {[llength $trunks]} {
    set snapshot [cell_snapshot]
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
        if {![llength [lmap load $loads { if {[lindex $load 3] > $clock_repeater_reach} { set load } else continue }]]} {
            lappend changed {*}[upsize_driver $driver]
            continue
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
    route_changed_nets [lsort -unique $changed] clock_slew $snapshot
    read_constraints
    extract
    puts "repair: after the repeaters, [llength [slow_trunks $clock_slew_aim]] tree trunks over $clock_slew_aim ps"
}

# ----------------------------------------------------------------------
# Useful skew at the failing endpoints
# ----------------------------------------------------------------------

# The routed tree clocks gated registers later than free ones: in R28 a
# bank's snoop_compare_la registers, behind their gate and one more leaf
# buffer, were clocked at 420 ps and the line_valid registers that they
# reach through 32 gates of SLVT logic at 323 ps, and the setup repair of
# the routed layout found nothing left to size on those paths. A register
# whose D misses setup, and whose own output paths have at least
# useful_skew_out_min of slack, is moved from its leaf net to a buffer
# fed from that net, one buffer for the chosen registers of each leaf
# net, placed at their centre. Their clock comes later by one cell; hold
# into them is repaired in round 2 with every other hold path.
proc useful_skew_registers {} {
    global slow_corner useful_skew_aim useful_skew_out_min useful_skew_limit
    set paths [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count $useful_skew_limit \
                   -endpoint_path_count 1 -slack_max $useful_skew_aim]
    set chosen {}
    set seen {}
    foreach path $paths {
        set inst [get_property [get_property $path endpoint] instance]
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set dbinst [sta::sta_to_db_inst $inst]
        if {![scan_register $dbinst] || [first_stage $dbinst]} continue
        set clock_net [pin_net $dbinst CLK]
        set driver [net_driver $clock_net]
        if {[lindex $driver 0] ne "inst" || ![string match BUF* [[[lindex $driver 1] getMaster] getName]]} continue
        set out [find_timing_paths -path_delay max -scenes $slow_corner -from $inst -group_path_count 1]
        if {[llength $out] && [get_property [lindex $out 0] slack] < $useful_skew_out_min} continue
        dict lappend chosen [$clock_net getName] $dbinst
    }
    return $chosen
}

set setup_before [corner_slack max $slow_corner]
set chosen [useful_skew_registers]
set skew_master [[ord::get_db] findMaster $useful_skew_cell]
puts "repair: useful skew, [llength [concat {*}[dict values $chosen]]] registers on [dict size $chosen] leaf nets, setup before $setup_before ps"
if {[dict size $chosen]} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    set changed {}
    set index 0
    dict for {net_name registers} $chosen {
        set net [$block findNet $net_name]
        set name "useful_skew_$index"
        set buffer [odb::dbInst_create $block $skew_master $name]
        set output [odb::dbNet_create $block "${name}_clk"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set xs {}
        set ys {}
        foreach register $registers {
            set iterm [$register findITerm CLK]
            $iterm disconnect
            $iterm connect $output
            lassign [inst_centre $register] rx ry
            lappend xs $rx
            lappend ys $ry
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend changed $net $output
        incr index
    }
    detailed_placement
    global_connect
    route_changed_nets [lsort -unique $changed] useful_skew $snapshot
    read_constraints
    extract
    puts "repair: useful skew, setup after [corner_slack max $slow_corner] ps"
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
extract

# ----------------------------------------------------------------------
# Drivers of the nets still over the slew limit
# ----------------------------------------------------------------------

# The repair of the routed layout buffers a slow net at its far end, and
# the router may then take the net round a crowded spot: a BUFx2 drove a
# net of 48 um that routed to 112 um and read 133 ps at its load, with
# the test ports free, after four rounds (run R28 with useful skew). The
# edits after the repeaters also move clock slews a little (a gate copy's
# clock pin read 60.09 ps in the same trial). The driver of each net still
# over its limit, data or clock, takes the next cell up its ladder, its
# nets are routed again, and this repeats.
proc slew_violators {} {
    free_test_ports
    with_output_to_variable text { report_check_types -max_slew -violators -verbose }
    read_constraints
    set found {}
    foreach {all pin limit slew} [regexp -all -inline \
            {Pin (\S+) [\^v] \(corner \S+\)\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text] {
        lappend found [list $pin $limit $slew]
    }
    if {[llength $found] != [regexp -all {VIOLATED} $text]} {
        error "repair: [regexp -all {VIOLATED} $text] slew violations reported, [llength $found] read"
    }
    return $found
}

proc next_size {master} {
    global repair_slew_ladders
    if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $master all size flavour]} { return {} }
    foreach ladder $repair_slew_ladders {
        set at [lsearch -exact $ladder $size]
        if {$at >= 0 && $at + 1 < [llength $ladder]} { return [lindex $ladder [expr {$at + 1}]]$flavour }
    }
    return {}
}

for {set pass 1} {$pass <= $repair_slew_passes} {incr pass} {
    set violators [slew_violators]
    set clock_count 0
    foreach entry $violators {
        set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} [lindex $entry 0]]]]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { incr clock_count }
    }
    puts "repair: slew pass $pass, [llength $violators] pins over their limit with the test ports free, $clock_count on clock nets"
    if {![llength $violators]} break
    set drivers {}
    foreach entry $violators {
        set pin [lindex $entry 0]
        set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {![llength $driver]} { puts "repair: $pin has no cell driver"; continue }
        set inst [sta::sta_to_db_inst [get_property [lindex $driver 0] instance]]
        dict set drivers [$inst getName] $inst
    }
    set snapshot [cell_snapshot]
    global_route -start_incremental
    set changed {}
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set target [next_size $master]
        if {$target eq ""} {
            puts "repair: $name ($master) has no stronger cell on a ladder"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        puts "repair: $name from $master to $target"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend changed [$iterm getNet] }
        }
    }
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    detailed_placement
    global_connect
    route_changed_nets [lsort -unique $changed] slew_pass_$pass $snapshot
    read_constraints
    extract
}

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
