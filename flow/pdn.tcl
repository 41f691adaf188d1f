# ----------------------------------------------------------------------
# pdn.tcl: power grid M1 to M9 and the reserved M7 stripes
# ----------------------------------------------------------------------

# Sourced by the floorplan stage. Rails on M1 and M2, straps on M5 and M6
# that also cross the macros' M4 supply pins, M7 straps in pairs, and a
# mesh on M8 and M9. M6 and M8 both run horizontally, so the grid reaches
# M6 and below only through M7. The M7 pairs and the reserved stripes share
# one column pitch, so no via stack lands on a reserved track.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Each column: a reserved stripe over its first third, then the VDD and
# VSS straps centred in the rest
set reserved_width [expr {$column_pitch * $reserved_share}]
set m7_offset [expr {$reserved_width + ($column_pitch - $reserved_width) / 2.0
                     - $m7_width - $m7_spacing / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $column_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Cut pitches keep the via arrays of M6 to M7 and M8 to M9 within the
# kit's via spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The core's M5 straps pass over every macro and drop onto its M4 pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Reserved M7 stripes
# ----------------------------------------------------------------------

# Routing blockages over the whole die height, one in each column, at the
# same offset from the core edge as the straps' columns.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer $reserved_layer]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set column [expr {int(floor(-$core_x / $column_pitch))}]
set stripes 0
while {1} {
    set x0 [expr {max(0.0, $core_x + $column * $column_pitch)}]
    set x1 [expr {min($die_ux, $core_x + $column * $column_pitch + $reserved_width)}]
    incr column
    if {$x0 >= $die_ux} break
    if {$x1 <= $x0} continue
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [$die yMin] \
                                            [expr {round($x1 * $dbu)}] [$die yMax]
    incr stripes
}
puts [format "grid: %d reserved %s stripes of %.2f um on a %.2f um pitch" $stripes $reserved_layer $reserved_width $column_pitch]
