# ----------------------------------------------------------------------
# floorplan_check.tcl: placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------

# Run in OpenROAD: FLOORPLAN_DEF names the layout, FLOORPLAN_STAGE is
# "first" (first placement, utilization on target) or "placed" (after
# repair, utilization under its ceiling), and FLOORPLAN_ONLY may list the
# checks to run. Exits 1 on any failure.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow first_stage.tcl]

set def_file $::env(FLOORPLAN_DEF)
set stage    [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "first"}]
set only     [expr {[info exists ::env(FLOORPLAN_ONLY)] ? $::env(FLOORPLAN_ONLY) : ""}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set failures 0

proc result {check passed text} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $text]
    if {!$passed} { incr failures }
}

proc wanted {check} {
    global only
    expr {$only eq "" || $check in $only}
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

if {[wanted utilization]} {
    set rows [$block getRows]
    if {![llength $rows]} {
        result utilization 0 "no placement rows"
    } else {
        # The core is the extent of the rows and the macros flush with its edges
        set box [[lindex $rows 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_lx core_ly core_ux core_uy
        foreach box [concat [lmap row $rows {$row getBBox}] [lmap macro $macros {$macro getBBox}]] {
            set core_lx [expr {min($core_lx, [$box xMin])}]
            set core_ly [expr {min($core_ly, [$box yMin])}]
            set core_ux [expr {max($core_ux, [$box xMax])}]
            set core_uy [expr {max($core_uy, [$box yMax])}]
        }
        set area 0.0
        foreach inst [concat $macros $cells] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set core_area [expr {[microns [expr {$core_ux - $core_lx}]] * [microns [expr {$core_uy - $core_ly}]]}]
        set utilization [expr {$area / $core_area}]
        if {$stage eq "first"} {
            set passed [expr {abs($utilization - $core_utilization) <= $check_utilization_tolerance}]
            set limit [format "target %.1f%% +- %.1f" [expr {100 * $core_utilization}] [expr {100 * $check_utilization_tolerance}]]
        } else {
            set passed [expr {$utilization <= $check_utilization_placed_max}]
            set limit [format "ceiling %.1f%% after repair" [expr {100 * $check_utilization_placed_max}]]
        }
        result utilization $passed [format "%.2f%% of a %.0f um2 core (%s); die %.3f x %.3f um" \
            [expr {100 * $utilization}] $core_area $limit \
            [microns [$die dx]] [microns [$die dy]]]
    }
}

# ----------------------------------------------------------------------
# Keep-outs around macros
# ----------------------------------------------------------------------

if {[wanted keepout]} {
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders {}
    if {[llength $macros] != $macro_count} { lappend intruders "[llength $macros] macros, expected $macro_count" }
    foreach macro $macros {
        set box [$macro getBBox]
        set keepout [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName] at [$macro getName]" }
        }
        # Global placement may still overlap; legal cells must not
        if {$stage eq "first"} continue
        foreach cell $cells {
            if {[$cell isPlaced] && [overlaps [$cell getBBox] $keepout]} { lappend intruders "[$cell getName] at [$macro getName]" }
        }
    }
    result keepout [expr {![llength $intruders]}] [expr {[llength $intruders]
        ? "[llength $intruders] faults, first: [lindex $intruders 0]"
        : "no row[expr {$stage eq "first" ? "" : " or cell"}] within ${macro_halo} um of [llength $macros] macros"}]
}

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

if {[wanted pins]} {
    set wrong {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach {edge patterns} $pin_edges {
            foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
        }
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
                       bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        if {$expected eq ""} {
            lappend wrong "$name has no edge in the settings"
        } elseif {$edge ne $expected} {
            lappend wrong "$name on the $edge edge, expected $expected"
        }
        incr counted
    }
    result pins [expr {![llength $wrong]}] [expr {[llength $wrong]
        ? "[llength $wrong] pins misplaced, first: [join [lrange $wrong 0 4] {; }]"
        : "$counted pins on their edges (IOTLB west, fabric east, ring, scan, clocks and resets south)"}]
}

# ----------------------------------------------------------------------
# Port net reach
# ----------------------------------------------------------------------

# Every cell pin on a port net stands within the port reach of the pin,
# Manhattan from its centre, so that the BUFx2 that the chip puts on each
# input meets B0's 75 ps at SS. Clock ports are left to the tree and the
# clock slew check, since before the tree their nets reach every register.
# Ports get their buffers in placement, so a run of every check at the
# first placement leaves this one to the placed layout.
if {[wanted reach] && ($stage ne "first" || $only ne "")} {
    if {![info exists port_reach]} {
        result reach 0 "no port_reach in the settings"
    } else {
        set reach [expr {round($port_reach * $dbu)}]
        set over {}
        set edge_counts {left 0 right 0 bottom 0 top 0}
        set checked 0
        set clocks 0
        set worst -1
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set net [$bterm getNet]
            if {$net eq "NULL" || ![llength [$net getITerms]]} continue
            set clock [expr {[$net getSigType] eq "CLOCK"}]
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
            }
            if {$clock} { incr clocks; continue }

            set name [$bterm getName]
            set box [$bterm getBBox]
            if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
                lappend over [list $name unplaced 0 "no pin shape"]
                dict incr edge_counts unplaced
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
                           bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

            set far -1
            set far_pin {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {![$inst isPlaced]} {
                    set far [expr {$reach + 1}]
                    set far_pin "$pin (unplaced)"
                    break
                }
                set pin_box [$iterm getBBox]
                set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x)
                                    + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
                if {$distance > $far} { set far $distance; set far_pin $pin }
            }
            incr checked
            if {$far > $worst} {
                set worst $far
                set worst_text [format "%s (%s) %.1f um to %s" $name $edge [microns $far] $far_pin]
            }
            if {$far > $reach} {
                lappend over [list $name $edge $far $far_pin]
                dict incr edge_counts $edge
            }
        }

        set over [lsort -integer -decreasing -index 2 $over]
        foreach fault [lrange $over 0 19] {
            lassign $fault name edge far far_pin
            puts [format "reach: %-24s %-7s %6.1f um  %s" $name $edge [microns $far] $far_pin]
        }
        set by_edge [join [lmap {edge count} $edge_counts { expr {$count ? "$edge $count" : [continue]} }] {, }]
        if {!$checked} {
            result reach 0 "no port with a placed pin and a cell on its net"
        } elseif {[llength $over]} {
            result reach 0 [format "%d of %d ports reach beyond %.1f um (%s), worst %s" \
                [llength $over] $checked $port_reach $by_edge $worst_text]
        } else {
            result reach 1 [format "%d ports within %.1f um of their cells, worst %s; clock ports left to the tree: %d" \
                $checked $port_reach $worst_text $clocks]
        }
    }
}

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------

# The side of a macro that holds its signal pins
proc pin_side {macro} {
    set box [$macro getBBox]
    set lx [$box xMax]; set ux [$box xMin]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set lx [expr {min($lx, [$pin xMin])}]
        set ux [expr {max($ux, [$pin xMax])}]
    }
    if {$ux - [$box xMin] < [$box xMax] - $lx} { return left }
    return right
}

if {[wanted orientation]} {
    set stack_reach 1.0
    set faults {}
    if {[llength $macros] != $macro_count} { lappend faults "[llength $macros] macros, expected $macro_count" }
    set pairs 0
    set channel_limit [expr {round(3 * $pin_channel_min * $dbu)}]
    set core [$block getCoreArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach macro $macros {
        set box [$macro getBBox]
        set side [pin_side $macro]
        set orient [$macro getOrient]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
        set allowed [expr {$north ? {R0 MY} : {MX R180}}]

        # The inner macro of a stack is flipped in y, so that its clock pin
        # faces the rows rather than the macro beside it toward the core
        # edge, which stands at most 1 um away
        foreach other $macros {
            set obox [$other getBBox]
            if {[$obox xMin] >= [$box xMax] || [$box xMin] >= [$obox xMax]} continue
            set stacked [expr {round($stack_reach * $dbu)}]
            if {($north && [$obox yMin] >= [$box yMax] && [$obox yMin] - [$box yMax] <= $stacked)
                || (!$north && [$obox yMax] <= [$box yMin] && [$box yMin] - [$obox yMax] <= $stacked)} {
                set allowed [expr {$north ? {MX R180} : {R0 MY}}]
            }
        }
        if {$orient ni $allowed} { lappend faults "[$macro getName] is $orient, expected one of $allowed" }

        # The nearest macro in front of the pin edge, overlapping in y
        set front {}
        set distance $channel_limit
        foreach other $macros {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {[$obox yMin] >= [$box yMax] || [$box yMin] >= [$obox yMax]} continue
            set gap [expr {$side eq "left" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
            if {$gap >= 0 && $gap < $distance} { set distance $gap; set front $other }
        }
        set edge_gap [expr {$side eq "left" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        if {$front eq "" && $edge_gap < $channel_limit} {
            lappend faults "[$macro getName] faces the die edge with its pins"
        } elseif {$front ne ""} {
            set back [expr {$side eq "left" ? "right" : "left"}]
            if {[pin_side $front] ne $back} {
                lappend faults "[$macro getName] faces the back of [$front getName]"
            } elseif {$distance < round(($pin_channel_min - 0.01) * $dbu)} {
                lappend faults "[$macro getName] has a pin channel of [microns $distance] um"
            } else {
                incr pairs
            }
        }
    }
    result orientation [expr {![llength $faults]}] [expr {[llength $faults]
        ? "[llength $faults] faults, first: [join [lrange $faults 0 3] {; }]"
        : "[llength $macros] macros in R0/MY (north) and MX/R180 (south), inner stacked macros flipped in y, [expr {$pairs / 2}] mirrored pairs share pin channels"}]
}

# ----------------------------------------------------------------------
# Rows beside macro pins
# ----------------------------------------------------------------------

# Every signal and clock pin of a macro needs a row beside it, reaching to
# the halo, for the hold and clock buffers at that pin. The taps step cuts
# rows a halo away from each macro and drops pieces too short for a tap.
if {[wanted rows]} {
    set reach [expr {round(($macro_halo + 0.5) * $dbu)}]
    set row_boxes [lmap row [$block getRows] {$row getBBox}]
    set faults {}
    set pin_count 0
    foreach macro $macros {
        set box [$macro getBBox]
        set side [pin_side $macro]
        set x [expr {$side eq "left" ? [$box xMin] - $reach : [$box xMax] + $reach}]
        set missing 0
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getNet] eq "NULL"} continue
            incr pin_count
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set found 0
            foreach row $row_boxes {
                if {[$row xMin] <= $x && $x <= [$row xMax] && [$row yMin] <= $y && $y <= [$row yMax]} {
                    set found 1
                    break
                }
            }
            if {!$found} { incr missing }
        }
        if {$missing} { lappend faults "[$macro getName]: $missing pins without a row within [microns $reach] um" }
    }
    result rows [expr {![llength $faults] && $pin_count}] [expr {[llength $faults]
        ? "[llength $faults] macros, first: [join [lrange $faults 0 3] {; }]"
        : ($pin_count ? "$pin_count connected macro pins, each with a row beside it" : "no connected macro pin found")}]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

if {[wanted chains]} {
    set faults {}
    set lengths {}
    set seen 0
    set registers [lsearch -all -inline -glob [lmap cell $cells {[$cell getMaster] getName}] SDF*]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$bterm eq "NULL"} { lappend faults "no port $scan_in_port\[$chain\]"; continue }
        set net [$bterm getNet]
        set length 0
        set domain ""
        set through_lockup 0
        set last NULL
        set ended 0
        for {set step 0} {$step < 200000} {incr step} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $chain: [llength $loads] chain loads after [expr {$last eq "NULL" ? "its input" : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                if {$object ne "$scan_out_port\[$chain\]"} { lappend faults "chain $chain ends at $object" }
                set ended 1
                break
            }
            if {$kind eq "latch"} {
                set through_lockup 1
                set net [pin_net $object Q]
                continue
            }
            set source [clock_root [pin_net $object CLK]]
            if {$domain ne "" && $source ne $domain && !$through_lockup} {
                lappend faults "chain $chain passes from $domain to $source at [$object getName] without a lockup latch"
            }
            set domain $source
            set through_lockup 0
            set last $object
            incr length
            set net [pin_net $object QN]
        }
        if {!$ended} continue
        lappend lengths $length
        incr seen $length

        # The last register must not be a synchronizer's first stage
        if {[first_stage $last]} { lappend faults "chain $chain ends on the first stage [$last getName]" }
    }
    if {$seen != [llength $registers]} {
        lappend faults "chains hold $seen of [llength $registers] scan registers"
    }
    if {[llength $lengths] == $scan_chains} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > $check_chain_balance} { lappend faults "chain lengths differ by $spread" }
    }
    result chains [expr {![llength $faults]}] [expr {[llength $faults]
        ? "[llength $faults] faults, first: [join [lrange $faults 0 3] {; }]"
        : "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers, $seen in all"}]
}

# ----------------------------------------------------------------------
# Routing layers and the M7 reservation
# ----------------------------------------------------------------------

if {[wanted layers]} {
    set faults {}
    regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
    if {$high > 7} { lappend faults "signal routing reaches M$high" }
    foreach layer $power_only_layers {
        if {[scan $layer M%d] <= $high} { lappend faults "$layer is both signal and power" }
    }

    # Pins and signal wires stay on M7 and below
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend faults "pin [$bterm getName] on [$layer getName]" }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > 7} { lappend faults "net [$net getName] on [$layer getName]" ; break }
        }
    }

    # Supply shapes on M8 and M9 only; those are all supply nets
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $power_only_layers && [$net getSigType] ni {POWER GROUND}} {
                    lappend faults "special wire of [$net getName] on [$layer getName]"
                }
            }
        }
    }

    # Reserved stripes: full die height, one pitch, a third of the tracks
    set reserved [$tech findLayer $reserved_layer]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $reserved} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend stripes [list [$box xMin] [$box xMax]]
    }
    set stripes [lsort -integer -index 0 $stripes]
    set grid [$block findTrackGrid $reserved]
    set tracks {}
    if {$grid ne "NULL"} {
        foreach x [$grid getGridX] { if {$x >= [$die xMin] && $x <= [$die xMax]} { lappend tracks $x } }
    }
    set covered 0
    foreach x $tracks {
        foreach stripe $stripes {
            if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} { incr covered; break }
        }
    }
    set share [expr {[llength $tracks] ? double($covered) / [llength $tracks] : 0.0}]
    if {![llength $stripes]} {
        lappend faults "no reserved stripes on $reserved_layer"
    } elseif {abs($share - $reserved_share) > $check_reserved_tolerance} {
        lappend faults [format "%.1f%% of %s tracks reserved" [expr {100 * $share}] $reserved_layer]
    }
    set pitch [expr {round($column_pitch * $dbu)}]
    for {set index 1} {$index < [llength $stripes]} {incr index} {
        set step [expr {[lindex $stripes $index 0] - [lindex $stripes $index-1 0]}]
        if {$index > 1 && abs($step - $pitch) > 1} { lappend faults "stripes [expr {$index - 1}] and $index are [microns $step] um apart"; break }
    }

    # No supply wire or via on a reserved track, and the M7 straps on the
    # stripes' pitch
    set strap_x {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layers {}
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {$reserved_layer ni $layers} continue
                if {![$sbox isVia]} { lappend strap_x [expr {[$sbox xMin] % $pitch}] }
                foreach stripe $stripes {
                    if {[$sbox xMin] < [lindex $stripe 1] && [lindex $stripe 0] < [$sbox xMax]} {
                        lappend faults "[$net getName] shape on a reserved $reserved_layer track at [microns [$sbox xMin]] um"
                        break
                    }
                }
            }
        }
    }
    set phases [lsort -unique -integer $strap_x]
    if {![llength $phases]} {
        lappend faults "no supply straps on $reserved_layer"
    } elseif {[llength $phases] > 2} {
        lappend faults "$reserved_layer straps at [llength $phases] offsets within the column pitch"
    }
    result layers [expr {![llength $faults]}] [expr {[llength $faults]
        ? "[llength $faults] faults, first: [join [lrange $faults 0 3] {; }]"
        : [format "signals %s, %s supply only; %d %s stripes hold %.1f%% of its tracks on a %.2f um pitch, straps clear of them" \
               $signal_layers [join $power_only_layers /] [llength $stripes] $reserved_layer [expr {100 * $share}] $column_pitch]}]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
exit 0
