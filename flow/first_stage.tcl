# ----------------------------------------------------------------------
# first_stage.tcl: synchronizers' first stages and the chain loads they feed
# ----------------------------------------------------------------------

# Sourced by the scan and repair stages and by the layout check of the
# scan order, which must all judge a register alike.

# Deep enough to see a holding register's own output, which synthesis
# puts up to three gates before D
set first_stage_depth 4

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return NULL }
    return [$iterm getNet]
}

# The port or cell that drives a net: {port name}, {inst object} or {}
proc net_driver {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [list inst [$iterm getInst]] }
    }
    return {}
}

proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc scan_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Repair may resize a lockup latch, so every latch counts as one
proc lockup_latch {inst} {
    regexp {^(DLL|DHL)} [[$inst getMaster] getName]
}

proc sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

# Back from a net through repeaters to the port or cell that starts it
proc net_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver]} { return {} }
        lassign $driver kind object
        if {$kind eq "port"} { return $driver }
        if {![repeater $object]} { return $driver }
        set net [pin_net $object A]
    }
    error "first stage: no start within 32 cells of [$net getName]"
}

# The clock port behind a clock net, through the tree's repeaters and the
# clock gates. A clock that comes from logic is named by that cell.
proc clock_root {net} {
    global clock_roots
    if {$net eq "NULL"} { return none }
    set name [$net getName]
    if {[info exists clock_roots($name)]} { return $clock_roots($name) }
    set root none
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver]} break
        lassign $driver kind object
        if {$kind eq "port"} { set root $object; break }
        set master [[$object getMaster] getName]
        if {[string match ICG* $master]} {
            set net [pin_net $object CLK]
        } elseif {[repeater $object]} {
            set net [pin_net $object A]
        } else {
            set root [$object getName]
            break
        }
    }
    set clock_roots($name) $root
    return $root
}

# A synchronizer's first stage is a register whose data comes from a port
# through repeaters, or through at most first_stage_depth gates from a
# register of another clock. A register whose own output is among its
# inputs holds its value until logic of its own clock lets it load, so it
# takes qualified data and is not a first stage.
proc first_stage {inst} {
    global first_stage_depth
    set data [pin_net $inst D]
    if {[lindex [net_source $data] 0] eq "port"} { return 1 }
    set own_name  [$inst getName]
    set own_clock [clock_root [pin_net $inst CLK]]
    set crossing 0
    set seen {}
    set queue [list $data 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "inst"} continue
        set cell [lindex $driver 1]
        if {[$cell getName] eq $own_name} { return 0 }
        if {[sequential $cell]} {
            if {[clock_root [pin_net $cell CLK]] ne $own_clock} { set crossing 1 }
            continue
        }
        if {[[$cell getMaster] isBlock]} continue
        set gate [expr {![repeater $cell]}]
        if {$depth + $gate > $first_stage_depth} continue

        # Repeaters go to the front, so each net is first reached by its
        # shortest path in gates
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            if {$gate} {
                lappend queue [$iterm getNet] [expr {$depth + 1}]
            } else {
                set queue [linsert $queue 0 [$iterm getNet] $depth]
            }
        }
    }
    return $crossing
}

# Lockup latches and scan outputs whose chain source is a first stage, as
# {latch inst stage} and {port bterm stage}
proc first_stages_at_chain_loads {} {
    global scan_out_port
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![lockup_latch $inst]} continue
        set source [net_source [pin_net $inst D]]
        if {[lindex $source 0] ne "inst"} continue
        set stage [lindex $source 1]
        if {[scan_register $stage] && [first_stage $stage]} { lappend found [list latch $inst $stage] }
    }
    foreach bterm [$block getBTerms] {
        if {![string match "${scan_out_port}\\\[*" [$bterm getName]]} continue
        set source [net_source [$bterm getNet]]
        if {[lindex $source 0] ne "inst"} continue
        set stage [lindex $source 1]
        if {[scan_register $stage] && [first_stage $stage]} { lappend found [list port $bterm $stage] }
    }
    return $found
}

# The chain loads behind a net, through repeaters: {scan inst} for a scan
# input, {latch inst} for a lockup latch and {port name} for a scan output
proc chain_loads {net} {
    global scan_out_port
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match "${scan_out_port}\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[scan_register $inst] && $pin eq "SI"} {
                lappend found [list scan $inst]
            } elseif {[lockup_latch $inst] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[repeater $inst]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    return $found
}
