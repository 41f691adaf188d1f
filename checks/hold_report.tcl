# ----------------------------------------------------------------------
# hold_report.tcl: hold cells of the final layout by endpoint
# ----------------------------------------------------------------------

# Run in OpenROAD with HOLD_DEF, HOLD_SPEF, HOLD_SDC (one mode) and
# HOLD_LIST, the file that receives one line for each endpoint of a chain
# at each corner. Both corners are timed in one session.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

foreach variable {HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_LIST} {
    if {![info exists ::env($variable)]} {
        puts "FAIL hold_report: $variable is not set"
        exit 1
    }
}
foreach variable {HOLD_DEF HOLD_SPEF HOLD_SDC} {
    if {![file readable $::env($variable)]} {
        puts "FAIL hold_report: $::env($variable) cannot be read"
        exit 1
    }
}
set mode [file rootname [file tail $::env(HOLD_SDC)]]

load_libraries [list $slow_corner $fast_corner]
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Hold cells and their chains
# ----------------------------------------------------------------------

# Hold repair names its cells hold<N>; other repairs may also pick a delay
# cell once the delay cells are freed, so the master counts too.
proc is_hold {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

set hold_insts {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { dict set hold_insts [$inst getName] $inst }
}
if {[dict size $hold_insts] == 0} {
    puts "FAIL hold_report: no hold cells in $::env(HOLD_DEF)"
    exit 1
}

# A chain starts at a hold cell whose input is not driven by another one
set chains {}
dict for {name inst} $hold_insts {
    set inputs [signal_pins $inst input]
    if {[llength $inputs] != 1} {
        puts "FAIL hold_report: hold cell $name has [llength $inputs] connected inputs"
        exit 1
    }
    set driver [net_driver [[lindex $inputs 0] getNet]]
    if {$driver ne "" && [dict exists $hold_insts [$driver getName]]} continue

    set cells {}
    set sinks {}
    set stack [list $inst]
    while {[llength $stack]} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend cells [$cell getName]
        foreach output [signal_pins $cell output] {
            set net [$output getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $hold_insts [$load getName]]} {
                    lappend stack $load
                } else {
                    lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] { lappend sinks "port [$bterm getName]" }
        }
    }
    set area 0.0
    foreach cell $cells { set area [expr {$area + [cell_area [dict get $hold_insts $cell]]}] }
    lappend chains [dict create head $name input [[lindex $inputs 0] getMTerm] cells $cells area $area sinks $sinks]
}

set chained 0
foreach chain $chains { incr chained [llength [dict get $chain cells]] }
if {$chained != [dict size $hold_insts]} {
    puts "FAIL hold_report: $chained of [dict size $hold_insts] hold cells lie on a chain"
    exit 1
}

# ----------------------------------------------------------------------
# Endpoint kinds
# ----------------------------------------------------------------------

# The timer gives names without the escapes that the database keeps
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    return $inst
}

proc endpoint_kind {pin_name} {
    if {[string match "port *" $pin_name] || [string first / $pin_name] < 0} { return port }
    set slash [string last / $pin_name]
    set inst [find_instance [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin [string range $pin_name [expr {$slash + 1}] end]
    if {$inst eq "NULL"} { return other }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[regexp {^(SDF|DFF)} $master]} {
        if {$pin eq "SI"} { return scan }
        if {$pin eq "D"} { return data }
        return flop_other
    }
    if {[string match ICG* $master]} { return clock_gate }
    if {[string match DLL* $master] || [string match DHL* $master]} { return latch }
    return logic
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return NULL }
    find_instance [string range $pin_name 0 [expr {$slash - 1}]]
}

proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
    [$iterm getNet] getName
}

# Manhattan distance in um between two instances' origins
proc distance {first second} {
    global dbu
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}
}

# Chains by the kinds of pin that they feed directly
set by_kind {}
foreach chain $chains {
    set kinds [join [lsort -unique [lmap sink [dict get $chain sinks] {endpoint_kind $sink}]] ,]
    dict update by_kind $kinds entry {
        if {![info exists entry]} { set entry {0 0 0.0} }
        lassign $entry count cells area
        set entry [list [incr count] [incr cells [llength [dict get $chain cells]]] \
                       [expr {$area + [dict get $chain area]}]]
    }
}
dict for {kinds entry} $by_kind {
    puts [format "hold report: direct %-20s %6d chains %6d cells %8.1f um2" $kinds {*}$entry]
}

# ----------------------------------------------------------------------
# Paths through the chains
# ----------------------------------------------------------------------

# One search for each corner takes the worst path through any chain to each
# endpoint. Slack without the chain is the slack less the chain's own delay
# on that path. Wire delay and the driver's load change are not undone, so
# this is an estimate.
set chain_of {}
set heads {}
foreach chain $chains {
    set input_pin "[dict get $chain head]/[[dict get $chain input] getName]"
    dict set chain_of $input_pin $chain
    lappend heads $input_pin
}

# Endpoints by kind, and each chain under the kind of the endpoint that
# needs it most: the lowest slack without the chain
proc summarize {mode corner records} {
    global chain_of
    set worst {}
    foreach record $records {
        lassign $record head kind without
        if {![dict exists $worst $head] || $without < [lindex [dict get $worst $head] 1]} {
            dict set worst $head [list $kind $without]
        }
    }
    set cells {}
    set areas {}
    set chain_count {}
    dict for {input_pin chain} $chain_of {
        set head [dict get $chain head]
        if {![dict exists $worst $head]} continue
        set kind [lindex [dict get $worst $head] 0]
        dict incr chain_count $kind
        dict incr cells $kind [llength [dict get $chain cells]]
        dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + [dict get $chain area]}]
    }
    set kinds [lsort -unique [lmap record $records {lindex $record 1}]]
    puts [format "hold report: %-7s %-4s %-10s %9s %9s %9s %7s %9s %9s %9s %9s" $mode $corner kind endpoints \
              "below 0" "below 5" chains cells "area um2" median worst]
    foreach kind $kinds {
        set values [lsort -real [lmap record $records {
            if {[lindex $record 1] ne $kind} continue
            lindex $record 2
        }]]
        set failing 0
        set failing_b0 0
        foreach value $values {
            if {$value < 0} { incr failing }
            if {$value < 5} { incr failing_b0 }
        }
        set count [expr {[dict exists $chain_count $kind] ? [dict get $chain_count $kind] : 0}]
        puts [format "hold report: %-7s %-4s %-10s %9d %9d %9d %7d %9d %9.1f %9.2f %9.2f" $mode $corner $kind \
                  [llength $values] $failing $failing_b0 $count \
                  [expr {$count ? [dict get $cells $kind] : 0}] [expr {$count ? [dict get $areas $kind] : 0.0}] \
                  [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0]]
    }
}

set channel [open $::env(HOLD_LIST) w]
puts $channel [join {mode corner head cells area direct endpoint kind slack chain_delay without launch_distance same_leaf} \t]
foreach corner [list $slow_corner $fast_corner] {
    set started [clock seconds]
    set path_ends [find_timing_paths -path_delay min -through [get_pins $heads] -scenes $corner \
                       -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $path_ends]} {
        puts "FAIL hold_report: no hold path through any chain at $corner"
        exit 1
    }
    set timed_heads {}
    set records {}
    foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set chain {}
        set start {}
        set finish {}
        foreach point [get_property $path_end points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$chain eq "" && [dict exists $chain_of $pin_name]} {
                set chain [dict get $chain_of $pin_name]
                set cells [dict get $chain cells]
                set start [get_property $point arrival]
                continue
            }
            if {$chain ne ""} {
                set owner [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
                if {$owner in $cells} { set finish [get_property $point arrival] }
            }
        }
        if {$chain eq ""} {
            puts "FAIL hold_report: a path to $endpoint passes no chain head"
            exit 1
        }
        set head [dict get $chain head]
        dict set timed_heads $head 1
        set delay [expr {$finish ne "" ? $finish - $start : 0.0}]
        set direct_kinds [lsort -unique [lmap sink [dict get $chain sinks] {endpoint_kind $sink}]]
        set launch [instance_of [get_full_name [get_property $path_end startpoint]]]
        set capture [instance_of $endpoint]
        set apart -
        set same_leaf -
        if {$launch ne "" && $launch ne "NULL" && $capture ne "" && $capture ne "NULL"} {
            set apart [format %.1f [distance $launch $capture]]
            set same_leaf [expr {[clock_net $launch] eq [clock_net $capture] ? 1 : 0}]
        }
        lappend records [list $head [endpoint_kind $endpoint] [expr {$slack - $delay}]]
        puts $channel [join [list $mode $corner $head [llength $cells] [format %.4f [dict get $chain area]] \
                                 [join $direct_kinds ,] $endpoint [endpoint_kind $endpoint] \
                                 [format %.2f $slack] [format %.2f $delay] [format %.2f [expr {$slack - $delay}]] \
                                 $apart $same_leaf] \t]
    }
    summarize $mode $corner $records
    set unmatched [expr {[llength $chains] - [dict size $timed_heads]}]
    puts [format "hold report: %s %s, %d endpoints through %d of %d chains (%d untimed or not worst), %d s" \
              $mode $corner [llength $path_ends] [dict size $timed_heads] [llength $chains] $unmatched \
              [expr {[clock seconds] - $started}]]
}
close $channel

# ----------------------------------------------------------------------
# Scan links and clock leaves
# ----------------------------------------------------------------------

# Every SI pin, traced back through hold cells to the register that feeds
# it, against the leaf clock nets of the two registers
set links 0
set same 0
set same_held 0
set other_held 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set held 0
    set driver [net_driver [$si getNet]]
    while {$driver ne "" && [dict exists $hold_insts [$driver getName]]} {
        set held 1
        set driver [net_driver [[lindex [signal_pins $driver input] 0] getNet]]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} continue
    incr links
    if {[clock_net $driver] eq [clock_net $inst]} {
        incr same
        incr same_held $held
    } else {
        incr other_held $held
    }
}

set total_area 0.0
foreach chain $chains { set total_area [expr {$total_area + [dict get $chain area]}] }
puts [format "hold report: %s, %d hold cells, %.1f um2, in %d chains" \
          $mode [dict size $hold_insts] $total_area [llength $chains]]
puts [format "hold report: scan links %d, %d on one leaf clock net (%d of them held), %d across leaves (%d held)" \
          $links $same $same_held [expr {$links - $same}] $other_held]
exit 0
