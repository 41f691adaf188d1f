# ----------------------------------------------------------------------
# flow_gate.tcl: macro legality and supply connection of a layout
# ----------------------------------------------------------------------

# Run in OpenROAD with GATE_DEF set to the layout's DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(GATE_DEF)

set block    [ord::get_db_block]
set die      [$block getDieArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc report_item {name failed detail} {
    global failures
    if {$failed} {
        incr failures
        puts "FAIL $name: $detail"
    } else {
        puts "PASS $name: $detail"
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend bad "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName] overlaps [$second getName]"
        }
    }
}
report_item macros [expr {[llength $bad] > 0 || [llength $macros] != 32}] \
    "[llength $macros] macros, [llength $bad] faults[expr {[llength $bad] ? ", first: [lindex $bad 0]" : ""}]"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_pins 0
set first_open ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$first_open eq ""} {
                set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
report_item supply_pins [expr {$open_pins > 0}] \
    "$open_pins supply pins off their nets[expr {$open_pins ? ", first: $first_open" : ""}]"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        report_item grid_$supply 1 "no net $supply"
        continue
    }
    set failed [catch {check_power_grid -net $supply} message]
    report_item grid_$supply $failed [expr {$failed ? $message : "connected"}]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
    puts "flow gate: $failures failed"
    exit 1
}
puts "flow gate: passed"
exit 0
