# ----------------------------------------------------------------------
# macros.tcl: bank quadrants, queue pairs and keep-outs
# ----------------------------------------------------------------------

# Sourced by the floorplan stage. Every fakeram and fakeregfile has all of
# its pins on the left edge, so macros stand in mirrored pairs whose pin
# edges face a shared channel: R0 and MY on the north side, MX and R180 on
# the south side.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Find the macros by master and name
# ----------------------------------------------------------------------

set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {role role_master pattern} $macro_roles {
        set groups [regexp -inline $pattern [$inst getName]]
        if {$master eq $role_master && [llength $groups]} {
            dict set found $role [join [lrange $groups 1 end] ,] [$inst getName]
        }
    }
}
foreach {role count} {data 16 lookup_tag 4 snoop_dup 4 snoop_map 4 intake 2 invq 2} {
    set have [expr {[dict exists $found $role] ? [dict size [dict get $found $role]] : 0}]
    if {$have != $count} { error "macros: found $have $role macros, expected $count" }
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size fakeram_256x128]   data_width  data_height
lassign [master_size fakeram7_64x256]   tag_width   tag_height
lassign [master_size fakeregfile_64x64] intake_width intake_height
lassign [master_size fakeregfile_32x46] invq_width  invq_height

# ----------------------------------------------------------------------
# Columns of the west half
# ----------------------------------------------------------------------

# From the west edge: snoop tags (pins east), lookup tag (pins west), then
# two pairs of data macros. The east half is the mirror image. Width left
# over goes to the gaps behind the lookup tag, between the data pairs and
# at the centre, where bank logic and the crossbar sit.
set half_width [expr {($core_ux - $core_lx) / 2.0}]
set fixed [expr {2 * $tag_width + 4 * $data_width + 3 * $pin_channel_min}]
set spare [expr {$half_width - $fixed}]
if {$spare < 0} {
    error [format "macros: the bank row needs %.1f um of a %.1f um half core; rearrange the quadrants" $fixed $half_width]
}
set back_gap [expr {$spare / 3.0}]

# Each entry: role, x from the west core edge, pin side
set columns [list \
    snoop      0.0 right \
    lookup_tag [expr {$tag_width + $pin_channel_min}] left]
set x [expr {2 * $tag_width + $pin_channel_min}]
set x [expr {$x + $back_gap}]
foreach pair {0 1} {
    lappend columns data_[expr {2 * $pair}] $x right
    set x [expr {$x + $data_width + $pin_channel_min}]
    lappend columns data_[expr {2 * $pair + 1}] $x left
    set x [expr {$x + $data_width + $back_gap}]
}

# North rows use R0 (pins west) and MY (pins east); south rows MX and R180
proc macro_orientation {north pin_side} {
    if {$north} { return [expr {$pin_side eq "left" ? "R0" : "MY"}] }
    return [expr {$pin_side eq "left" ? "MX" : "R180"}]
}

set placed {}
proc put_macro {name x y orientation} {
    global placed
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lappend placed $name
}

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# Banks 0 and 1 stand against the north edge, 2 and 3 against the south;
# banks 0 and 2 are west, 1 and 3 east.
foreach bank {0 1 2 3} {
    set north [expr {$bank < 2}]
    set east  [expr {$bank % 2}]
    foreach {column offset pin_side} $columns {
        if {$column eq "snoop"} {
            set names  [list [dict get $found snoop_dup $bank] [dict get $found snoop_map $bank]]
            set width  $tag_width
            set height $tag_height
        } elseif {$column eq "lookup_tag"} {
            set names  [list [dict get $found lookup_tag $bank]]
            set width  $tag_width
            set height $tag_height
        } else {
            set quarter [lindex [split $column _] 1]
            set names  [list [dict get $found data $bank,$quarter]]
            set width  $data_width
            set height $data_height
        }
        if {$east} {
            set x [expr {$core_ux - $offset - $width}]
            set side [expr {$pin_side eq "left" ? "right" : "left"}]
        } else {
            set x [expr {$core_lx + $offset}]
            set side $pin_side
        }
        set stack 0
        foreach name $names {
            if {$north} {
                set y [expr {$core_uy - ($stack + 1) * $height - $stack * $macro_stack_gap}]
            } else {
                set y [expr {$core_ly + $stack * ($height + $macro_stack_gap)}]
            }
            # The clock pin lies 0.17 um from the edge that faces the core
            # edge in the usual orientation. The inner macro of a stack is
            # flipped in y so that its clock pin faces the rows, not the
            # other macro, whose blockage the router cannot pass.
            set facing_north [expr {$stack == 0 ? $north : !$north}]
            put_macro $name $x $y [macro_orientation $facing_north $side]
            incr stack
        }
    }
}

# ----------------------------------------------------------------------
# Queues on the west edge
# ----------------------------------------------------------------------

# The intake pair above the invalidation-queue pair, centred in the band
# between the north and south snoop-tag columns.
set band_low  [expr {$core_ly + 2 * $tag_height + $macro_stack_gap}]
set band_high [expr {$core_uy - 2 * $tag_height - $macro_stack_gap}]
set stack_height [expr {$intake_height + $queue_gap + $invq_height}]
set invq_y   [expr {($band_low + $band_high - $stack_height) / 2.0}]
set intake_y [expr {$invq_y + $invq_height + $queue_gap}]
set core_middle [expr {($core_ly + $core_uy) / 2.0}]
foreach {role y width height} [list intake $intake_y $intake_width $intake_height \
                                    invq   $invq_y   $invq_width   $invq_height] {
    set north [expr {$y + $height / 2.0 > $core_middle}]
    put_macro [dict get $found $role lo] $core_lx $y [macro_orientation $north right]
    put_macro [dict get $found $role hi] [expr {$core_lx + $width + $queue_channel}] $y [macro_orientation $north left]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Macros are fixed. The taps step then cuts the rows a halo away from each
# macro and drops row pieces too short for a tap, which empties the gaps
# between macro backs.
foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
}

puts [format "macros: %d placed, pin channels %.1f um, back gaps %.1f um" [llength $placed] $pin_channel_min $back_gap]
