# ----------------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ----------------------------------------------------------------------

# VIEW_KIND is "layout" (LEF, netlist, SPEF and SDC) or "timing" with
# VIEW_CORNER slow, typical or fast (one Liberty model). Each corner's
# model is written in a session of its own, since with several corners
# loaded a fast model takes the slow corner's clock-to-output delays.

source [file join [file dirname [info script]] settings.tcl]
set view_dir  $::env(VIEW_DIR)
set view_kind $::env(VIEW_KIND)
file mkdir $view_dir

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set corner_name [dict create slow ss typical tt fast ff]
set corner [expr {$view_kind eq "timing" ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db [file join $build_dir $final_stage.odb]

# Parasitics of the routed wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# ----------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------

if {$view_kind eq "layout"} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers [file join $view_dir pwc_top.lef]
    write_verilog [file join $view_dir pwc_top.v]
    write_spef [file join $view_dir pwc_top.spef]
    write_sdc -no_timestamp [file join $view_dir pwc_top.sdc]
    puts "views: LEF, netlist, SPEF and SDC in $view_dir"
    exit 0
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# Port drivers belong to the chip's netlist, so the model's arcs must not
# count the constraints' driving cell
set ::pwc_view_timing 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set model [file join $view_dir pwc_top_[dict get $corner_name $corner].lib]
write_timing_model -library_name pwc_top_[dict get $corner_name $corner] -cell_name pwc_top $model
puts "views: $corner timing model $model"
