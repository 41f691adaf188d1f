# ----------------------------------------------------------------------
# route_gate.tcl: router DRC and routed slack against the pending list
# ----------------------------------------------------------------------

# Run as: tclsh checks/route_gate.tcl FIGURES DRC_REPORT PENDING
lassign $argv figures_file drc_file pending_file
set failures 0

proc read_file {path} {
    if {![file readable $path]} {
        puts "FAIL route gate: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Open rows of the pending list, by key
set pending {}
foreach line [split [read_file $pending_file] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
        dict set pending $key $reason
    }
}

proc judge {name failed detail key} {
    global failures pending
    if {!$failed} {
        puts "PASS $name: $detail"
    } elseif {[dict exists $pending $key]} {
        puts "OPEN $name: $detail (pending $key: [dict get $pending $key])"
    } else {
        incr failures
        puts "FAIL $name: $detail, and signoff/pending has no row $key"
    }
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set figures [read_file $figures_file]
foreach {figure key} {setup_wns_ss route_setup setup_wns_ff route_setup
                      hold_wns_ss route_hold hold_wns_ff route_hold} {
    if {![regexp -line "^$figure\\s+(\\S+)\\s*$" $figures -> value] || ![string is double -strict $value]} {
        incr failures
        puts "FAIL $figure: no value in $figures_file"
        continue
    }
    judge $figure [expr {$value < 0}] "$value ps" $key
}

# ----------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------

set drc_text [read_file $drc_file]
set markers [regexp -all -line {^\s*violation type:} $drc_text]
judge router_drc [expr {$markers > 0}] "$markers markers" route_drc

if {$failures > 0} {
    puts "route gate: $failures failed"
    exit 1
}
puts "route gate: passed"
exit 0
