# ----------------------------------------------------------------------
# first_stages.tcl: lockup latches and scan outputs off first stages
# ----------------------------------------------------------------------

# Run in OpenROAD with FIRST_STAGE_DEF set to the layout's DEF
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow first_stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FIRST_STAGE_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Chain and place of every register, counted from the scan input
set places  {}
set lengths {}
set faults  {}
set inputs  {}
foreach bterm [$block getBTerms] {
    if {[regexp "^${scan_in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> chain]} { dict set inputs $chain $bterm }
}
foreach chain [lsort -integer [dict keys $inputs]] {
    set net [[dict get $inputs $chain] getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 200000} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind eq "latch"} {
            puts "lockup latch: [$object getName], chain $chain after register $length"
            set net [pin_net $object Q]
            continue
        }
        incr length
        dict set places [$object getName] [list $chain $length]
        set net [pin_net $object QN]
    }
    if {!$ended} { lappend faults "chain $chain reaches no scan output, [llength $loads] chain loads after register $length" }
    dict set lengths $chain $length
}

proc place_of {name} {
    global places lengths
    if {![dict exists $places $name]} { return "on no chain" }
    lassign [dict get $places $name] chain position
    return "chain $chain, register $position of [dict get $lengths $chain]"
}

# ----------------------------------------------------------------------
# First stages
# ----------------------------------------------------------------------

set registers    0
set from_ports   0
set after_clocks 0
foreach inst [$block getInsts] {
    if {![scan_register $inst]} continue
    incr registers
    if {![first_stage $inst]} continue
    set source [net_source [pin_net $inst D]]
    if {[lindex $source 0] eq "port"} {
        incr from_ports
        set origin "port [lindex $source 1]"
    } else {
        incr after_clocks
        set origin "another clock"
    }
    puts "first stage: [$inst getName] ($origin), [place_of [$inst getName]]"
}
puts "first stages: $from_ports from ports and $after_clocks after another clock, of $registers scan registers\
      in [dict size $lengths] chains"

# ----------------------------------------------------------------------
# Lockup latches and scan outputs
# ----------------------------------------------------------------------

set latches [llength [lsearch -all [lmap inst [$block getInsts] {lockup_latch $inst}] 1]]
set outputs [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] "${scan_out_port}\\\[*"]]
set taken {}
foreach entry [first_stages_at_chain_loads] {
    lassign $entry kind load stage
    set what [expr {$kind eq "latch" ? "lockup latch" : "scan output"}]
    lappend taken $kind
    puts "taken: $what [$load getName] takes the first stage [$stage getName], [place_of [$stage getName]]"
}

set status 0
if {$registers == 0 || $outputs == 0 || [dict size $lengths] == 0} {
    puts "FAIL first_stages: no scan registers, scan outputs or chains in $::env(FIRST_STAGE_DEF)"
    set status 1
}
foreach fault $faults {
    puts "FAIL first_stages: $fault"
    set status 1
}
if {[llength $taken]} {
    puts "FAIL first_stages: [llength [lsearch -all $taken latch]] of $latches lockup latches and\
          [llength [lsearch -all $taken port]] of $outputs scan outputs take a first stage"
    set status 1
} elseif {!$status} {
    puts "PASS first_stages: none of $latches lockup latches and $outputs scan outputs takes a first stage"
}
exit $status
