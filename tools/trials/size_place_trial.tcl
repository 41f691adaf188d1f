# ----------------------------------------------------------------------
# size_place_trial.tcl: size trials of the placement repair (run R17)
# ----------------------------------------------------------------------

# The repair part of flow/place.tcl, run again from the stage's global
# placement (place_global.odb in FLOW_BUILD_DIR) with one change named by
# TRIAL, on TRIAL_THREADS threads. It prints the worst slacks at SS and the
# instances by kind, and writes place_<TRIAL>.odb beside its input.
#   none      the flow's repair, as a control at the trial's thread count
#   spend     set_opt_config -spend_slack 1: setup repair gives slack
#             beyond its target to area
#   recover   repair_timing -recover_power 100 after setup repair: all
#             spare slack to area and power
#   nobuffer  repair_timing -setup -skip_buffering: no buffers in setup
#             repair
# Run, from the project's root, for example:
#   FLOW_BUILD_DIR=DIR TRIAL=spend TRIAL_THREADS=2 taskset -c 10-11 \
#       laypnr -exit tools/trials/size_place_trial.tcl

source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach name {TRIAL TRIAL_THREADS FLOW_BUILD_DIR} {
    if {![info exists ::env($name)]} {
        puts "size_place_trial: $name is not set"
        exit 1
    }
}
set trial $::env(TRIAL)
if {$trial ni {none spend recover nobuffer}} {
    puts "size_place_trial: unknown trial $trial"
    exit 1
}
set thread_count $::env(TRIAL_THREADS)
load_stage place_global
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "trial: $trial"

if {$trial eq "spend"} {
    set_opt_config -spend_slack 1
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement

estimate_parasitics -placement
if {$trial eq "nobuffer"} {
    repair_timing -setup -skip_buffering
} else {
    repair_timing -setup
}
detailed_placement
if {$trial eq "recover"} {
    estimate_parasitics -placement
    repair_timing -recover_power 100
    detailed_placement
}
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Instances by the name prefix of the step that added them
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    incr total
    if {[regexp {^(load_slew|rebuffer|remap|hold|input|output)[0-9]} \
             [$inst getName] -> kind]} {
        dict incr counts $kind
    }
}
puts "instances $total"
dict for {kind count} $counts {
    puts "kind $kind $count"
}
report_design_area
write_db [file join $build_dir place_$trial.odb]
