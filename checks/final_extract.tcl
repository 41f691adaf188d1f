# ----------------------------------------------------------------------
# final_extract.tcl: parasitics and netlist of the final layout
# ----------------------------------------------------------------------

# Run in OpenROAD with FINAL_DEF and FINAL_SPEF set, and FINAL_NETLIST
# where the netlist is wanted too. The kit has one RC set, so one SPEF
# serves every corner. The own checks and the hand-off views
# (flow/handoff.mk) both read this extraction.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FINAL_DEF)

# The technology LEF gives vias no resistance. Sign-off's extraction takes
# the kit's values, which the platform's RC script holds in kilohms.
set channel [open [file join $platform_dir setRC.tcl]]
set vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $channel
if {!$vias} { error "final extract: no via resistance in the platform's RC script" }

# A rules file with more than one model would need one extraction a corner
set rules [file join $platform_dir rcx_patterns.rules]
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
    error "final extract: $rules holds $models extraction models, one was expected"
}
extract_parasitics -ext_model_file $rules
write_spef $::env(FINAL_SPEF)
if {![info exists ::env(FINAL_NETLIST)] || $::env(FINAL_NETLIST) eq ""} {
    puts "final extract: [llength [[ord::get_db_block] getNets]] nets to $::env(FINAL_SPEF)"
    exit 0
}

# Fill and decap cells have no simulation model and no signal pins, so the
# netlist leaves them out
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}
write_verilog $::env(FINAL_NETLIST)
puts "final extract: [llength [[ord::get_db_block] getNets]] nets to $::env(FINAL_SPEF)"
