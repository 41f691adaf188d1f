# ----------------------------------------------------------------------
# vt_mix.tcl: threshold-voltage shares of the standard cells
# ----------------------------------------------------------------------

# Run in OpenROAD with VT_DEF set to the layout's DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_share_max 0.25

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VT_DEF)

# ----------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------

# Macros, taps, fill and decap cells carry no logic and are left out
set counts [dict create LVT 0 RVT 0 SLVT 0]
set excluded 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr excluded
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
}

# ----------------------------------------------------------------------
# Shares and verdict
# ----------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "vt mix: $total standard cells, $excluded macros, taps and fill left out"
puts [format "%-6s %8s %7s" flavour cells share]
foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    set share [expr {$total ? double($count) / $total : 0.0}]
    puts [format "%-6s %8d %6.2f%%" $flavour $count [expr {100.0 * $share}]]
}

set slvt_share [expr {$total ? double([dict get $counts SLVT]) / $total : 1.0}]
set status 0
if {[llength $unknown]} {
    puts "FAIL vt_mix: [llength $unknown] cells of no known flavour ([lsort -unique $unknown])"
    set status 1
}
if {$total == 0} {
    puts "FAIL vt_mix: no standard cells in $::env(VT_DEF)"
    set status 1
} elseif {$slvt_share > $slvt_share_max} {
    puts [format "FAIL vt_mix: SLVT share %.2f%%, limit %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
    set status 1
} else {
    puts [format "PASS vt_mix: SLVT share %.2f%%, limit %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
}
exit $status
