# ----------------------------------------------------------------------
# pins.tcl: ports by edge, IOTLB west, fabric east, ring south
# ----------------------------------------------------------------------

# Sourced by the floorplan stage after the macros are fixed.

set block [ord::get_db_block]
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]

# The core clock and the scan ports get regions of their own below
set assigned [concat clk [lsearch -all -inline -regexp $port_names "^($scan_in_port|$scan_out_port)\\\["]]
foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach name [lsearch -all -inline -glob $port_names $pattern] {
            if {$name ni $assigned} { lappend names $name }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    set_io_pin_constraint -pin_names $names -region $edge:*
    lappend assigned {*}$names
}

set unassigned [lmap name $port_names { expr {$name in $assigned ? [continue] : $name} }]
if {[llength $unassigned]} { error "pins: ports without an edge: $unassigned" }

# The core clock enters at the middle of the south edge, below the crossbar
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDefUnits]}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 5}]-[expr {$middle + 5}]

# Chain i serves the i-th strip of registers from the west, so its scan
# ports stand together below that strip
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set strip [expr {([$core xMax] - [$core xMin]) / double($dbu) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x0 [expr {[$core xMin] / double($dbu) + $chain * $strip}]
    set_io_pin_constraint -pin_names [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] \
        -region bottom:$x0-[expr {$x0 + $strip}]
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -corner_avoidance $pin_corner_avoidance
