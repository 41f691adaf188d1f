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

# The placer's own buffering passes run while the cells still move, at
# overflows of 0.3 and 0.18, and the buffers that they keep fit a placement
# that is gone at the end. With a keep share of 0 the placer only weights
# nets by timing, and repair_design and repair_timing buffer the legal
# placement, which leaves about 8,000 fewer buffers.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0
save_stage place_global

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# scan_en is held by case analysis in functional mode, but it reaches
# every register and needs its buffer tree all the same.
# Every switching port meets a buffer of its own next to its pin
buffer_ports -inputs -outputs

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
