# ----------------------------------------------------------------------
# repair.tcl: repair of the routed database on extracted wires
# ----------------------------------------------------------------------

# Two repairs of the routed layout, each routed and extracted again:
#   1. limits of the nets that case analysis holds constant (scan_en and
#      test_mode), which sign-off judges as switching nets;
#   2. setup, hold and limits in functional mode.
# The clock tree is left as it is: a buffer in front of the far loads of
# each clock net over 50 ps of slew moved those loads' clock arrival and
# left setup at -64 ps (runs/ R08).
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

read_constraints
extract
report_stage_figures repair_first $start
puts [format "repair: before repair, %d slew violations with the test ports free" [test_port_slew_count]]

remove_fillers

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

unset_dont_use $hold_cells
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
    -design_args [list -case_ports -slew_margin $repair_slew_margin -cap_margin $cap_margin]
set_dont_use $hold_cells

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
puts [format "repair: after repair, %d clock pins over 60 ps" [llength $pins]]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -format end \
    > [file join $report_dir repair_endpoints.rpt]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir repair_paths.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir repair_hold_paths.rpt]
report_design_area > [file join $report_dir repair_area.rpt]
