# ----------------------------------------------------------------------
# route.tcl: global routing, repair, fill and detailed routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set start [clock seconds]
load_stage cts $timing_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Port budgets follow the tree, which is measured once wires exist
proc read_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The M7 stripes reserved for nets that cross the block stand in the
# database as routing obstructions from the floorplan, and hold here.
set congestion_report [file join $report_dir route_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
    puts "route: global route failed: $message"
    save_stage route_global
    error "route: global route overflows; see $congestion_report"
}
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage_figures route_global_first $start

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Setup repair may spend cell area more freely than by default: the core
# has room, and at the default price the repair stopped at -54.9 ps with
# 32,000 um2 free (run R30, first trial of the rst_n bound)
source [file join $flow_root tools layout_hooks.tcl]
set_repair_price 10
set_effort $route_repair_effort
global_route -start_incremental
repair_timing -setup
set setup_repaired [corner_slack max $slow_corner]
puts "route: setup after the repair on global routes $setup_repaired ps"
lassign [repair_hold] hold_count hold_area
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
puts [format "route: hold repair on global routes added %d cells, %.1f um2" $hold_count $hold_area]
set_effort normal

estimate_parasitics -global_routing
set figures [report_stage_figures route_global $start]
report_wire_length -summary -global_route
save_stage route_global

# Detailed routing only from a global route that fits and nearly meets
# setup. The window judges setup after the setup repair, before the hold
# cells. Legalizing the hold cells moves cells, and the incremental global
# route of their nets can read far worse than the detailed route makes
# them: within the frozen outline a kill net from bank 2 to the
# invalidation queue read 94 ps of wire and setup -83.5 ps there, and the
# same database routed to -13.7 ps (run R28). A second setup repair on
# those routes brought global route to -35.5 ps but the routed layout to
# -21.9 ps, so it is not made.
if {$setup_repaired < -$route_setup_window} {
    error "route: setup after the repair on global routes is $setup_repaired ps, beyond the window of $route_setup_window ps"
}

# ----------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check must find nothing.
set antenna_count [check_antennas -report_file [file join $report_dir route_antenna.rpt]]
puts "route: antenna violations on global routes $antenna_count"
if {$antenna_count > 0} { error "route: antenna violations without a diode cell" }

# Decap cells go in before the detailed route, so that wires keep clear of them
filler_placement $filler_cells
check_placement

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# A clean route writes no report, so an old one must not survive
set drc_report [file join $report_dir route_drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set drc_count 0
if {![file exists $drc_report]} {
    close [open $drc_report w]
}
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: router DRC violations $drc_count"
report_wire_length -summary -detailed_route

set antenna_count [check_antennas -report_file [file join $report_dir route_antenna.rpt]]
puts "route: antenna violations after detailed route $antenna_count"

# The database goes out before extraction, which drops the router's patches
save_stage route

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_constraints
report_stage_figures route $start
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -format end \
    > [file join $report_dir route_endpoints.rpt]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir route_paths.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir route_hold_paths.rpt]
report_design_area > [file join $report_dir route_area.rpt]
