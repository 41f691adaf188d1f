# ----------------------------------------------------------------------
# drop_trial.tcl: static drop of one stage by the router's grid solver
# ----------------------------------------------------------------------

# For the queue-macro drop trials (run R19) only; the sign-off command's
# ir check is the judge of the layout. Reads IR_STAGE.odb and bumps.toml
# from FLOW_BUILD_DIR, writes IR_OUT/VDD.vsrc, VSS.vsrc and each net's
# voltage file. Sources are the bumps' pad points of bumps.toml, each a
# 1 um square, VDD at the SS supply of 0.63 V and VSS at 0.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach name {IR_STAGE IR_OUT FLOW_BUILD_DIR} {
    if {![info exists ::env($name)]} {
        puts "drop_trial: $name is not set"
        exit 1
    }
}
if {[info exists ::env(TRIAL_THREADS)]} {
    set thread_count $::env(TRIAL_THREADS)
}
load_stage $::env(IR_STAGE)
set out $::env(IR_OUT)
file mkdir $out

set supply 0.63
set channel [open [file join $build_dir bumps.toml]]
set text [read $channel]
close $channel
foreach net {VDD VSS} volts [list $supply 0.0] {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
        puts "drop_trial: no sources of $net in bumps.toml"
        exit 1
    }
    set channel [open [file join $out $net.vsrc] w]
    set count 0
    foreach {all layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $channel "$x, $y, 1, $volts"
        incr count
    }
    close $channel
    if {$count == 0} {
        puts "drop_trial: no source of $net read"
        exit 1
    }
    puts "drop_trial: $net $count sources"
}

# setRC.tcl stops at M7. M8 and M9 take M7's sheet resistance at their own
# minimum width, an assumption of this trial alone.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.5E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.5E-01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] \
        -voltage_file [file join $out $net.voltage.csv]
}
