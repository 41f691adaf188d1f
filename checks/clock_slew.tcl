# ----------------------------------------------------------------------
# clock_slew.tcl: slew at every pin of the clock network
# ----------------------------------------------------------------------

# Run in OpenROAD, one session for each corner and mode. SLEW_DEF names the
# layout, SLEW_SPEF its parasitics (none: pin loads alone), SLEW_SDC the
# mode's constraint files, read in order (the mode is named after the
# first), and SLEW_CORNER one of SS, TT and FF. Exits 1 where a pin is over
# the limit, or where no clock pin is found.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner    $::env(SLEW_CORNER)
set sdc_files $::env(SLEW_SDC)
if {![llength $sdc_files]} { error "clock slew: SLEW_SDC names no constraint file" }
set mode      [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : [file rootname [file tail [lindex $sdc_files 0]]]}]
set limit     [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 60.0}]
set shown     20
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

set libraries [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libraries { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SLEW_DEF)
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
    read_spef $::env(SLEW_SPEF)
}

# Port budgets follow the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Pins of the clock network
# ----------------------------------------------------------------------

# From each clock's source through every cell that passes the clock on
# (buffers, inverters, gates and muxes) to the register and macro clock
# pins. The timer's own clock network, with this mode's case analysis,
# decides which pins carry a clock.
proc carries_clock {pin} {
    expr {[llength [get_property $pin clocks]] > 0}
}

set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
}

set pins {}
set seen_nets [dict create]
set seen_insts [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![carries_clock $pin]} continue
        lappend pins $pin
        if {[dict exists $seen_insts [$inst getName]]} continue
        dict set seen_insts [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            if {![carries_clock $out_pin]} continue
            lappend pins $out_pin
            lappend nets [$output getNet]
        }
    }
}

# Every register and macro clock pin that the timer clocks must have been
# reached
set reached [dict create]
foreach pin $pins { dict set reached [get_full_name $pin] 1 }
set missed {}
foreach pin [all_registers -clock_pins] {
    if {[carries_clock $pin] && ![dict exists $reached [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
}

# ----------------------------------------------------------------------
# Slews against the limit
# ----------------------------------------------------------------------

set slews {}
foreach pin $pins {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max] \
                        [get_property [$pin instance] ref_name]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over [lmap entry $slews { if {[lindex $entry 1] > $limit} { set entry } else continue }]

puts [format "clock slew: %s %s, %d clock pins on %d nets and %d cells" \
          $mode $corner [llength $pins] [dict size $seen_nets] [dict size $seen_insts]]
foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
    lassign $entry name slew master
    puts [format "  %7.1f ps  %-56s %s" $slew $name $master]
}

set label [format "clock_slew %s %s" $mode $corner]
if {![llength $pins]} {
    puts "FAIL $label: no clock pins found"
    exit 1
}
if {[llength $missed]} {
    puts "FAIL $label: [llength $missed] register clock pins not reached from the clock sources, first: [lindex $missed 0]"
    exit 1
}
lassign [lindex $slews 0] worst_name worst_slew
if {[llength $over]} {
    puts [format "FAIL %s: %d of %d pins over %.0f ps, worst %.1f ps at %s" \
              $label [llength $over] [llength $pins] $limit $worst_slew $worst_name]
    exit 1
}
puts [format "PASS %s: %d pins, worst %.1f ps at %s, limit %.0f ps" \
          $label [llength $pins] $worst_slew $worst_name $limit]
exit 0
