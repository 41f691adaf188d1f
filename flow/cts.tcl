# ----------------------------------------------------------------------
# cts.tcl: clock trees and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set start [clock seconds]
load_stage place $timing_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Rising clk arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    expr {($early + $late) / 2.0}
}

proc mean_register_arrival {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$sum / $count}
}

# The macros stay on the tree as the builder puts them, and their clock
# offset against the registers is measured and reported below. A branch of
# their own, clocked ahead, cost about 80 ps of setup (runs/ R06).
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "clk"} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -useful_skew $cts_useful_skew
report_cts -out_file [file join $report_dir cts_tree.rpt]

# A clock with few registers can be left without a tree, which gets one
# buffer then
foreach port {clk ring_clk} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > 1} {
        insert_buffer -net $port -buffer_cell $clock_root_buffer \
            -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port drove $loads pins; root buffer added"
    }
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival, which now exists
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set channel [open [file join $report_dir cts_macro_clock.rpt] w]
foreach corner [list $slow_corner $fast_corner] {
    set mean [mean_register_arrival $corner]
    puts $channel [format "%s: register mean %.1f ps" $corner $mean]
    set offsets {}
    foreach pin $macro_pins {
        set name [get_full_name $pin]
        set offset [expr {$mean - [clock_arrival $pin $corner]}]
        lappend offsets $offset
        puts $channel [format "  %-32s offset %6.1f ps" $name $offset]
    }
    set line [format "cts: macro offset at %s %.1f to %.1f ps (target %d ps at FF)" $corner \
                  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $macro_clock_offset]
    puts $channel $line
    puts $line
}
close $channel

# scan_en buffer tree: buffers and largest fanout
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_fanout 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        set scan_fanout [expr {max($scan_fanout, $loads)}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
                incr scan_buffers
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
    }
    set nets $next
}
puts "cts: scan_en tree of $scan_buffers buffers, largest fanout $scan_fanout"
report_stage_figures cts_tree $start

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing -setup
detailed_placement

estimate_parasitics -placement
lassign [repair_hold] hold_count hold_area
detailed_placement
check_placement

set hold_share [expr {$hold_area / [std_cell_area]}]
puts [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of cell area (limit %.0f%%)" \
          $hold_count $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage_figures cts $start
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -format end \
    > [file join $report_dir cts_endpoints.rpt]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir cts_paths.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir cts_hold_paths.rpt]
report_design_area > [file join $report_dir cts_area.rpt]

save_stage cts
