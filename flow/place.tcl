# ----------------------------------------------------------------------
# place.tcl: timing-driven placement, repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage place_global

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# scan_en is held by case analysis in functional mode, but it reaches
# every register and needs its buffer tree all the same.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement

# The placer's own buffering leaves long repeater chains on late paths;
# setup repair on the legal placement rebuilds them.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > [file join $report_dir place_wns.rpt]
report_tns -max >> [file join $report_dir place_wns.rpt]
report_worst_slack -min >> [file join $report_dir place_wns.rpt]
report_checks -path_delay max -group_path_count $report_paths -format end \
    > [file join $report_dir place_endpoints.rpt]
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir place_electrical.rpt]
report_design_area > [file join $report_dir place_area.rpt]

save_stage place
