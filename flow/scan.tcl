# ----------------------------------------------------------------------
# scan.tcl: scan swap, first placement and chain stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] first_stage.tcl]
load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------

# The twin keeps the name, so the netlist still pairs with the RTL by
# register name. Scan enable is tied now; scan inputs wait for stitching.
set scan_enable [port_net $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name  [$inst getName]
    set nets  [dict create D [pin_net $inst D] CLK [pin_net $inst CLK] QN [pin_net $inst QN]]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
set left [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
if {$left} { error "scan: $left registers without a scan twin" }
puts "scan: $swapped registers swapped to scan twins"

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

global_placement -density $scan_first_density -random_seed $place_seed
save_stage scan_first

# ----------------------------------------------------------------------
# Clock domain of each register
# ----------------------------------------------------------------------

# The clock gate nearest to a register, or its clock port
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver]} { return none }
        lassign $driver kind object
        if {$kind eq "port"} { return $object }
        set master [[$object getMaster] getName]
        if {[string match ICG* $master]} { return [$object getName] }
        if {![repeater $object]} { return [$object getName] }
        set net [pin_net $object A]
    }
    return none
}

set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    set box [$inst getBBox]
    dict set registers [$inst getName] [dict create \
        inst $inst domain [clock_root [pin_net $inst CLK]] gate [clock_gate [pin_net $inst CLK]] edge $edge \
        x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------

# The largest domain is cut by x into strips of equal count, one chain a
# strip, each running up its west half and down its east half, so that it
# starts and ends near the south edge. Every other domain joins the chain
# whose strip holds its centre.
set groups {}
dict for {name info} $registers {
    dict lappend groups "[dict get $info domain] [dict get $info edge]" $name
}
set main_key [lindex [lsort -integer -decreasing -stride 2 -index 1 \
                          [concat {*}[lmap {key names} $groups {list $key [llength $names]}]]] 0]
set total [dict size $registers]
set main  [lsort -integer -command {apply {{a b} {
    global registers
    expr {[dict get $registers $a x] - [dict get $registers $b x]}
}}} [dict get $groups $main_key]]

set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
}

# Hosts of the minor domains by the x of their centre
set minor {}
set cut_x {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set index [expr {min([llength $main] - 1, ($chain * [llength $main]) / $scan_chains)}]
    lappend cut_x [dict get $registers [lindex $main $index] x]
}
dict for {key names} $groups {
    if {$key eq $main_key} continue
    set mean_x [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $registers $name x}]] / [llength $names]}]
    set host 0
    foreach x $cut_x { if {$mean_x > $x} { incr host } }
    dict lappend minor $host $key
    lset sizes $host [expr {[lindex $sizes $host] - [llength $names]}]
}
foreach size $sizes {
    if {$size < 1} { error "scan: a minor domain is larger than its host chain" }
}

proc serpentine {names} {
    global registers
    set by_x [lsort -integer -command {apply {{a b} {
        global registers
        expr {[dict get $registers $a x] - [dict get $registers $b x]}
    }}} $names]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -command {apply {{a b} {
        global registers
        expr {[dict get $registers $a y] - [dict get $registers $b y]}
    }}} [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} {
        global registers
        expr {[dict get $registers $a y] - [dict get $registers $b y]}
    }}} [lrange $by_x $half end]]
    concat $up $down
}

# Within a strip the registers of one clock gate run together, in the
# order of their mean place along the serpentine. A link between two gates'
# subtrees sees their skew and needs hold cells at its scan input, so the
# gate changes once a gate and not at every other register.
proc by_gate {path} {
    global registers
    set members {}
    set sums {}
    set index 0
    foreach name $path {
        set gate [dict get $registers $name gate]
        dict lappend members $gate $name
        dict incr sums $gate $index
        incr index
    }
    set order {}
    dict for {gate names} $members {
        lappend order $gate [expr {double([dict get $sums $gate]) / [llength $names]}]
    }
    set order [lsort -real -stride 2 -index 1 $order]
    concat {*}[lmap {gate mean} $order {dict get $members $gate}]
}

# A host chain takes its minor domains in the middle, where its main path
# passes nearest to them, so that both ends stay on the main clock and the
# scan ports keep one clock.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $sizes $chain]
    set path [by_gate [serpentine [lrange $main $start [expr {$start + $count - 1}]]]]
    incr start $count
    if {![dict exists $minor $chain]} {
        lappend chains [list [list $main_key $path]]
        continue
    }
    set inserted {}
    foreach key [dict get $minor $chain] {
        lappend inserted [list $key [serpentine [dict get $groups $key]]]
    }
    set first [lindex $inserted 0 1 0]
    set split 1
    set nearest {}
    for {set index 1} {$index < [llength $path] - 1} {incr index} {
        set name [lindex $path $index]
        set distance [expr {abs([dict get $registers $name x] - [dict get $registers $first x])
                            + abs([dict get $registers $name y] - [dict get $registers $first y])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set split $index }
    }
    lappend chains [concat [list [list $main_key [lrange $path 0 [expr {$split - 1}]]]] \
                           $inserted \
                           [list [list $main_key [lrange $path $split end]]]]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set report {}
set lockups 0
set gate_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [concat {*}[lmap segment [lindex $chains $chain] {lindex $segment 1}]]

    # No chain ends on a first stage, nor off the main clock
    set last [expr {[llength $order] - 1}]
    set swap $last
    set main_domain [lindex $main_key 0]
    while {$swap > 0 && ([first_stage [dict get $registers [lindex $order $swap] inst]]
                         || [dict get $registers [lindex $order $swap] domain] ne $main_domain)} {
        incr swap -1
    }
    if {$swap != $last} {
        set keep [lindex $order $swap]
        set order [lreplace $order $swap $swap]
        lappend order $keep
    }

    set feed [port_net "$scan_in_port\[$chain\]"]
    set previous {}
    foreach name $order {
        set info [dict get $registers $name]
        set inst [dict get $info inst]

        # Lockup latch where the chain passes to another clock
        if {[llength $previous] && [dict get $previous domain] ne [dict get $info domain]} {
            set source [dict get $previous inst]
            set latch [odb::dbInst_create [ord::get_db_block] [$db findMaster $lockup_master] \
                           "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [pin_net $source CLK]
            set feed [odb::dbNet_create [ord::get_db_block] "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $feed
            $latch setLocation [dict get $previous x] [dict get $previous y]
            $latch setPlacementStatus PLACED
            incr lockups
        }

        if {[llength $previous] && [dict get $previous gate] ne [dict get $info gate]} { incr gate_links }
        [$inst findITerm SI] connect $feed
        set feed [output_net $inst QN]
        set previous $info
    }

    # The last register drives the scan output in place of its tie cell
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $feed
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] {[$iterm getMTerm] getIoType}] OUTPUT]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    lappend report [format "%-6d %6d  %-40s %s" $chain [llength $order] \
                        [join [lmap segment [lindex $chains $chain] {lindex $segment 0 0}] ,] [lindex $order end]]
}

file mkdir [file join $build_dir reports]
set channel [open [file join $build_dir reports scan_chains.rpt] w]
puts $channel "chain  length  domains                                  last register"
puts $channel [join $report \n]
close $channel
puts "scan: $scan_chains chains, $total registers, $lockups lockup latches, $gate_links links between clock gates"
puts [join $report \n]

save_stage scan
