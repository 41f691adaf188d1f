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

# Mesh offsets: the VDD straps on M8 and M9 pass a quarter bump pitch
# below and left of the core's centre, and the VSS straps half a bump pitch
# beyond, so that half a bump pitch leads from a VDD strap to a VSS strap.
# Offsets are to the strap's centre.
set core_box [[ord::get_db_block] getCoreArea]
set core_dbu [[ord::get_db_block] getDefUnits]
set core_lx  [expr {[$core_box xMin] / double($core_dbu)}]
set core_ly  [expr {[$core_box yMin] / double($core_dbu)}]
set core_cx  [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $core_dbu}]
set core_cy  [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $core_dbu}]
set m9_offset [expr {fmod($core_cx - $bump_pitch / 4 - $core_lx, $m9_pitch)}]
set m8_offset [expr {fmod($core_cy - $bump_pitch / 4 - $core_ly, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $column_pitch -offset $m7_offset
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -nets $net \
        -offset [expr {fmod($m8_offset + $shift, $m8_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -nets $net \
        -offset [expr {fmod($m9_offset + $shift, $m9_pitch)}]
}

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

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# As many VDD rows and columns as the core holds on the bump pitch, centred
# on the core and moved to the nearest VDD straps. Each VSS bump stands half
# a bump pitch east of a VDD bump and half an M8 pitch north of it. Every
# bump must stand on a crossing of its own supply's M8 and M9 straps, or the
# stage fails.
proc strap_boxes {net_name layer_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

proc on_strap {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

set core_ux [expr {[$core_box xMax] / double($core_dbu)}]
set core_uy [expr {[$core_box yMax] / double($core_dbu)}]
set columns [expr {int(($core_ux - $core_lx) / $bump_pitch) + 1}]
set rows    [expr {int(($core_uy - $core_ly) / $bump_pitch) + 1}]
set vdd_x0  [expr {$core_lx + $m9_offset + $m9_pitch
                   * round(($core_cx - $bump_pitch * ($columns - 1) / 2 - $core_lx - $m9_offset) / $m9_pitch)}]
set vdd_y0  [expr {$core_ly + $m8_offset + $m8_pitch
                   * round(($core_cy - $bump_pitch * ($rows - 1) / 2 - $core_ly - $m8_offset) / $m8_pitch)}]
while {$vdd_x0 + $bump_pitch * ($columns - 1) > $core_ux} { set vdd_x0 [expr {$vdd_x0 - $m9_pitch}] }
while {$vdd_y0 + $bump_pitch * ($rows - 1) > $core_uy}    { set vdd_y0 [expr {$vdd_y0 - $m8_pitch}] }

# Pad points along the M9 strap, each a strap width square inside the pad
set pad_reach [expr {int(($bump_pad - $m9_width) / 2 / $bump_step + 1e-6)}]

set bump_file [file join $build_dir bumps.toml]
set channel [open $bump_file w]
puts $channel [format "# Generated by the floorplan stage (flow/pdn.tcl): %.0f um bump pads on %s, fed along their straps" $bump_pad $bump_layer]
puts $channel "\[power\]"
set bump_faults 0
foreach {net shift_x shift_y} [list VDD 0.0 0.0 VSS [expr {$bump_pitch / 2}] [expr {$m8_pitch / 2}]] {
    set m8_boxes [strap_boxes $net M8]
    set m9_boxes [strap_boxes $net M9]
    set bumps 0
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$vdd_x0 + $shift_x + $column * $bump_pitch}]
        if {$x > $core_ux} continue
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$vdd_y0 + $shift_y + $row * $bump_pitch}]
            if {$y > $core_uy} continue
            set x_dbu [expr {round($x * $core_dbu)}]
            set y_dbu [expr {round($y * $core_dbu)}]
            if {![on_strap $m8_boxes $x_dbu $y_dbu] || ![on_strap $m9_boxes $x_dbu $y_dbu]} {
                puts [format "grid: %s bump at %.3f %.3f misses its straps" $net $x $y]
                incr bump_faults
            }
            incr bumps
            for {set step [expr {-$pad_reach}]} {$step <= $pad_reach} {incr step} {
                set point_y [expr {$y + $step * $bump_step}]
                set low  [expr {round(($point_y - $m9_width / 2) * $core_dbu)}]
                set high [expr {round(($point_y + $m9_width / 2) * $core_dbu)}]
                if {![on_strap $m9_boxes $x_dbu $low] || ![on_strap $m9_boxes $x_dbu $high]} continue
                lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x $point_y]
            }
        }
    }
    puts $channel "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts [format "grid: %d %s bumps on a %.1f um pitch, %d pad points" $bumps $net $bump_pitch [llength $points]]
}
close $channel
if {$bump_faults} { error "grid: $bump_faults bumps miss the straps of their supply" }
