# ----------------------------------------------------------------------
# b0_timing.tcl: routed layout timed under B0 hold and slew limits
# ----------------------------------------------------------------------

# Run in OpenROAD, one session for each corner. B0_DEF names the layout,
# B0_SPEF its parasitics, B0_SDC the functional constraints, B0_CORNER SS
# or FF, and B0_LIST the file that receives the failing instances and
# drivers for checks/b0_share.py.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(B0_CORNER)
set hold_uncertainty 10
set data_slew_limit  75
set shown    10
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

set libraries [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libraries { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(B0_DEF)
if {[info exists ::env(B0_SPEF)] && $::env(B0_SPEF) ne ""} {
    read_spef $::env(B0_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]

# B0 limits over the A0 constraints; clock nets keep their 60 ps
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $data_slew_limit [current_design]

# The instance that owns a pin, or the port itself; names are flat, so
# only an instance pin holds a slash
proc owner_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}
}

# Instances that an ECO may touch: fill and decap cells excluded
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr instances }
}

# ----------------------------------------------------------------------
# Failing hold endpoints
# ----------------------------------------------------------------------

set hold_owners [dict create]
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    dict set hold_owners [owner_of $name] 1
    lappend hold_ends [list $name $slack]
}
set hold_ends [lsort -real -increasing -index 1 $hold_ends]

# ----------------------------------------------------------------------
# Data nets over the slew limit
# ----------------------------------------------------------------------

# Every pin over its limit, from the timer's own list; pins of the clock
# network are left to the clock slew check.
with_output_to_variable text { report_check_types -max_slew -violators -digits 2 -no_line_splits }
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set slew_drivers [dict create]
set slew_pins {}
set unresolved {}
foreach line [split $text \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} continue
    lassign $line name limit slew
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[llength [get_property $pin clocks]]} continue
    } elseif {[llength [get_ports -quiet $name]]} {
        if {$name in $clock_ports} continue
        set pin [get_ports $name]
    } else {
        lappend unresolved $name
        continue
    }
    if {$slew <= $data_slew_limit} continue
    set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set driver $name
    if {[llength $net]} {
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $candidate }
        foreach candidate [get_ports -quiet -of_objects $net -filter "direction == input"] { set driver $candidate }
        if {$driver ne $name} { set driver [get_full_name $driver] }
    }
    dict set slew_drivers [owner_of $driver] 1
    lappend slew_pins [list $name $slew]
}
set slew_pins [lsort -real -decreasing -index 1 $slew_pins]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

if {[llength $unresolved]} {
    puts "FAIL b0 $corner: [llength $unresolved] pins of the slew report not found, first: [lindex $unresolved 0]"
    exit 1
}

set channel [open $::env(B0_LIST) w]
puts $channel "instances $instances"
foreach owner [dict keys $hold_owners] { puts $channel "hold $owner" }
foreach driver [dict keys $slew_drivers] { puts $channel "slew $driver" }
close $channel

puts [format "b0 %s: %d instances; hold uncertainty %d ps, data slew limit %d ps" \
          $corner $instances $hold_uncertainty $data_slew_limit]
puts [format "b0 %s hold: %d failing endpoints on %d instances%s" $corner [llength $hold_ends] \
          [dict size $hold_owners] [expr {[llength $hold_ends] ? [format ", worst %.2f ps" [lindex $hold_ends 0 1]] : ""}]]
foreach entry [lrange $hold_ends 0 [expr {$shown - 1}]] {
    puts [format "  %8.2f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "b0 %s slew: %d pins over %d ps on %d nets%s" $corner [llength $slew_pins] $data_slew_limit \
          [dict size $slew_drivers] [expr {[llength $slew_pins] ? [format ", worst %.1f ps" [lindex $slew_pins 0 1]] : ""}]]
foreach entry [lrange $slew_pins 0 [expr {$shown - 1}]] {
    puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
exit 0
