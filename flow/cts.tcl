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
# Clock arrivals
# ----------------------------------------------------------------------

# Rising clk arrival at a pin: early, late and midway between them
proc clock_arrivals {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list $early $late [expr {($early + $late) / 2.0}]
}

proc clock_arrival {pin corner} {
    lindex [clock_arrivals $pin $corner] 2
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

# Offset of each macro clock pin ahead of the mean register arrival
proc macro_offsets {pins corner} {
    set mean [mean_register_arrival $corner]
    lmap pin $pins { expr {$mean - [clock_arrival $pin $corner]} }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc port_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Sizes up the driver of every clock net whose slowest load edge is over
# the aim, one size a round; returns the nets left over, whose driver is
# already the largest
proc sharpen_clock_nets {aim sizes rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set sized 0
        set left {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $aim} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set larger {}
            foreach ladder $sizes {
                set index [lsearch -exact $ladder $master]
                if {$index >= 0} { set larger [lindex $ladder [expr {$index + 1}]] }
            }
            if {$larger eq "" || [$inst isDoNotTouch]} {
                lappend left [$net getName]
                continue
            }
            replace_cell [$inst getName] $larger
            incr sized
        }
        if {!$sized} break
        detailed_placement
        estimate_parasitics -placement
        puts "cts: clock edges round [expr {$round + 1}], $sized drivers sized up, [llength $left] nets at the largest size"
    }
    return $left
}

# Gives every load of a clock net its own buffer halfway from the driver,
# for nets whose slowest load edge is over the aim with the largest driver.
# Every branch of such a net gets one stage more, so it stays balanced.
proc split_clock_nets {aim buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $aim && [[[$driver getInst] getMaster] getName] eq $::cts_root_buffer} {
            lappend nets $net
        }
    }
    set count 0
    foreach net $nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x1 y1
            set split [insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                           -buffer_cell $buffer -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
                           -buffer_name clock_split -net_name clock_split]
            [[[$block findInst [get_full_name $split]] findITerm Y] getNet] setSigType CLOCK
            incr count
        }
    }
    puts "cts: [llength $nets] clock nets over $aim ps on global routes split by $count buffers"
}

# ----------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, balanced
# to the registers, and it ignores set_clock_latency on pins. Their clock
# pins are therefore taken off clk while the register tree is built.
set macro_iterms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "clk"} { lappend macro_iterms $iterm }
    }
}
set macro_pins [lmap iterm $macro_iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
foreach iterm $macro_iterms { $iterm disconnect }

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew
report_cts -out_file [file join $report_dir cts_tree.rpt]

# ----------------------------------------------------------------------
# Clock inputs
# ----------------------------------------------------------------------

# The buffer goes beside the port and is legalized into the nearest row.
# A clock that the builder left without a tree gets its buffer this way too.
foreach port {clk ring_clk} {
    set location [port_location $port]
    set input [insert_buffer -net $port -buffer_cell $clock_input_buffer -location $location \
                   -buffer_name ${port}_input -net_name ${port}_input]
    set input_inst($port) [$block findInst [get_full_name $input]]
    [[$input_inst($port) findITerm Y] getNet] setSigType CLOCK
    set_dont_touch $input
}
set register_root_pins [lmap iterm [[[$input_inst(clk) findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]

# ----------------------------------------------------------------------
# Macro tree
# ----------------------------------------------------------------------

# The macro tree hangs on the clock input beside the register tree
set input_net [[$input_inst(clk) findITerm Y] getNet]
foreach iterm $macro_iterms { $iterm connect $input_net }
set macro_root [insert_buffer -load_pins $macro_pins -buffer_cell $cts_root_buffer \
                    -location [port_location clk] -buffer_name macro_clock_root -net_name macro_clock]
set macro_root_inst [$block findInst [get_full_name $macro_root]]
set macro_net [[$macro_root_inst findITerm Y] getNet]
$macro_net setSigType CLOCK
set_dont_touch $macro_root

clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $macro_tree_buffers \
    -root_buf $cts_root_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew

# The builder puts the tree's first cell amid the macros, far from the
# clock input, so one more buffer halves that wire
set first [lindex [lmap iterm [$macro_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
lassign [$macro_root_inst getLocation] x0 y0
lassign [[$first getInst] getLocation] x1 y1
set repeater [insert_buffer -load_pins [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] \
                  -buffer_cell $cts_root_buffer \
                  -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
                  -buffer_name macro_clock_repeater -net_name macro_clock_trunk]
[[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
set_dont_touch $repeater
detailed_placement

# Port budgets count from the mean register arrival, which now exists
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sharper clock edges, for the slew that routing adds. Wide nets whose
# driver is already the largest show only on global routes.
set slow_nets [sharpen_clock_nets $clock_net_slew $clock_driver_sizes 4]
puts "cts: [llength $slow_nets] clock nets over $clock_net_slew ps at the largest driver"
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route
estimate_parasitics -global_routing
split_clock_nets $clock_route_slew [lindex $cts_buffers 0]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Macro clock offset
# ----------------------------------------------------------------------

# Hold at a macro input meets B0's uncertainty when the macro's late clock
# arrival, plus the Liberty hold and the uncertainty, stays under the
# earliest data arrival. Measured from the mean register arrival at FF, the
# offset is hold + uncertainty + (late - mid clock arrival) - data delay,
# where the data delay is that of the shortest paths into the macros.
set register_mean [mean_register_arrival $fast_corner]
set data_delays {}
set hold 0.0
foreach iterm $macro_iterms {
    dict set macro_insts [[$iterm getInst] getName] [$iterm getInst]
}
dict for {name inst} $macro_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm in $macro_iterms} continue
        set data [get_pins $name/[[$iterm getMTerm] getName]]
        set arrival [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
        lappend data_delays [expr {$arrival - $register_mean}]
    }
}
set data_delays [lsort -real $data_delays]
foreach master $macro_masters {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"]
    foreach pin $pins {
        if {[lsearch -exact $macro_pins $pin] >= 0} continue
        with_output_to_variable text { report_checks -path_delay min -scenes $fast_corner -to $pin -digits 3 }
        if {[regexp {([0-9.]+)\s+[0-9.]+\s+library hold time} $text -> value]} {
            set hold [expr {max($hold, $value)}]
            break
        }
    }
}
if {$hold <= 0.0} { error "cts: no hold check found at the macro inputs" }
set spreads [lmap pin $macro_pins { lassign [clock_arrivals $pin $fast_corner] early late; expr {($late - $early) / 2.0} }]
set clock_spread [tcl::mathfunc::max {*}$spreads]
set data_shortest [lindex $data_delays 0]
set data_cover [lindex $data_delays [expr {int((1.0 - $macro_hold_cover) * [llength $data_delays])}]]
set macro_offset [expr {$hold + $b0_hold_uncertainty + $clock_spread - $data_cover}]
puts [format "cts: macro offset at FF: register mean %.1f ps, %d macro inputs" $register_mean [llength $data_delays]]
puts [format "cts:   shortest data delay %.1f ps, %.1f ps or more at %.0f%% of the inputs" \
          $data_shortest $data_cover [expr {100 * $macro_hold_cover}]]
puts [format "cts:   Liberty hold %.1f + B0 uncertainty %.1f + late clock %.1f - data %.1f = %.1f ps" \
          $hold $b0_hold_uncertainty $clock_spread $data_cover $macro_offset]

# Delay buffers ahead of the register root move every register later
# and leave the macros, so the offset grows by one buffer each round.
set root_pin [lindex $register_root_pins 0]
set root_inst [$root_pin getInst]
lassign [$root_inst getLocation] x y
set root_location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set offset [mean [macro_offsets $macro_pins $fast_corner]]
puts [format "cts: macro offset at FF %.1f ps with the two trees alone" $offset]
set step 0.0
set delay_buffers {}
while {$offset + $step / 2.0 < $macro_offset && [llength $delay_buffers] < $clock_delay_limit} {
    set delay [insert_buffer -load_pins [get_pins [$root_inst getName]/[[$root_pin getMTerm] getName]] \
                   -buffer_cell $clock_delay_buffer -location $root_location \
                   -buffer_name clk_delay -net_name clk_delay]
    lappend delay_buffers $delay
    [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setSigType CLOCK
    detailed_placement
    estimate_parasitics -placement
    set previous $offset
    set offset [mean [macro_offsets $macro_pins $fast_corner]]
    set step [expr {$offset - $previous}]
    puts [format "cts: delay buffer %d ahead of the register tree, macro offset at FF %.1f ps" \
              [llength $delay_buffers] $offset]
}
foreach delay $delay_buffers { set_dont_touch $delay }
if {$offset + $step / 2.0 < $macro_offset} {
    error [format "cts: macro offset %.1f ps at FF after %d delay buffers, %.1f ps wanted" \
               $offset [llength $delay_buffers] $macro_offset]
}

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------

proc report_macro_offsets {pins file} {
    global slow_corner fast_corner macro_offset
    set channel [open $file w]
    foreach corner [list $slow_corner $fast_corner] {
        set mean [mean_register_arrival $corner]
        puts $channel [format "%s: register mean %.1f ps" $corner $mean]
        set offsets {}
        foreach pin $pins {
            set offset [expr {$mean - [clock_arrival $pin $corner]}]
            lappend offsets $offset
            puts $channel [format "  %-32s offset %6.1f ps  slew %5.1f ps" [get_full_name $pin] $offset \
                               [get_property $pin slew_max]]
        }
        set line [format "cts: macro offset at %s %.1f to %.1f ps, mean %.1f ps (derived %.1f ps at FF)" $corner \
                      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets] $macro_offset]
        puts $channel $line
        puts $line
    }
    close $channel
}

# Worst setup slack into the macros, which give up the offset at SS
proc macro_input_slack {pins} {
    set worst {}
    foreach inst [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]] {
        foreach data [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
            if {[lsearch -exact $pins $data] >= 0} continue
            set slack [get_property $data slack_max]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

report_macro_offsets $macro_pins [file join $report_dir cts_macro_clock_tree.rpt]
puts [format "cts: setup slack into the macros %.1f ps after the tree" [macro_input_slack $macro_pins]]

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

# Repair runs on global routes: on placement estimates setup came out
# about 130 ps better than global routes then showed
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
lassign [repair_hold] hold_count hold_area
detailed_placement
check_placement
global_route -end_incremental

set hold_share [expr {$hold_area / [std_cell_area]}]
puts [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of cell area (limit %.0f%%)" \
          $hold_count $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_figures cts $start
report_macro_offsets $macro_pins [file join $report_dir cts_macro_clock.rpt]
puts [format "cts: setup slack into the macros %.1f ps after repair" [macro_input_slack $macro_pins]]
foreach port {clk ring_clk} {
    puts [format "cts: %s port slew %.1f ps at %s" $port \
              [get_property [get_pins [$input_inst($port) getName]/A] slew_max] [$input_inst($port) getName]]
}
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -format end \
    > [file join $report_dir cts_endpoints.rpt]
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir cts_paths.rpt]
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths -fields {fanout cap slew} \
    > [file join $report_dir cts_hold_paths.rpt]
report_design_area > [file join $report_dir cts_area.rpt]

save_stage cts
