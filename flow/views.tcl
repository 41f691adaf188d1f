# ----------------------------------------------------------------------
# views.tcl: hand-off views of one routed revision
# ----------------------------------------------------------------------

# Each corner's model is written in a session of its own, since with
# several corners loaded a fast model takes the slow corner's
# clock-to-output delays.

source [file join [file dirname [info script]] settings.tcl]
set view_dir  $::env(VIEW_DIR)
set view_kind $::env(VIEW_KIND)
set database  [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE)
                     : [file join $build_dir $final_stage.odb]}]
set sdc_list  [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $sdc_file}]
file mkdir $view_dir

set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set corner_name [dict create slow ss typical tt fast ff]
set corner [expr {$view_kind eq "timing" ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $database

# ----------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------

if {$view_kind eq "layout"} {
    set lef_file [file join $view_dir pwc_top.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The abstract blocks each layer in use over the whole die, the reserved
    # M7 stripes included. Its M7 obstruction is cut back to the parts
    # between the stripes, so that the chip can route over the block there.
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
            lappend stripes [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $stripes]} {
        error "views: no reserved stripes on $reserved_layer"
    }
    set rects ""
    set left [$die xMin]
    foreach stripe [concat [lsort -integer -index 0 $stripes] [list [list [$die xMax] [$die xMax]]]] {
        lassign $stripe low high
        if {$low > $left} {
            append rects [format "     RECT  %s %s %s %s ;\n" [expr {double($left) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($low) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
        set left [expr {max($left, $high)}]
    }
    set channel [open $lef_file]
    set lef [read $channel]
    close $channel
    set pattern "(\n    LAYER $reserved_layer ;\n)(     RECT \[^\n\]*\n)+"
    if {[regsub -all $pattern $lef "\\1$rects" lef] != 1} {
        error "views: $lef_file holds no single $reserved_layer obstruction"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel $lef
    close $channel
    puts "views: $reserved_layer open on [llength $stripes] reserved stripes in the abstract"

    write_def [file join $view_dir pwc_top.def]
    write_verilog [file join $view_dir pwc_top.v]
    puts "views: LEF, DEF and netlist in $view_dir"
    exit 0
}

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

# Constraints and models are timed with the hand-off SPEF of their corner
# (VIEW_SPEF), which checks/final_extract.tcl extracts from the hand-off
# DEF with the same extractor, rules and via resistances as the sign-off
# command's parasitics: the views then give the timing that the layout is
# signed off with.
if {![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)]} {
    error "views: no hand-off SPEF (VIEW_SPEF) for the $view_kind view"
}
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# Port budgets are written against the reference register that this
# layout's clock arrival picks, so the SDC is read with the tree built
set ::clock_tree_built 1
if {$view_kind eq "constraints"} {
    foreach sdc $sdc_list { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    set mode $::env(VIEW_MODE)
    write_sdc -no_timestamp [file join $view_dir pwc_top_$mode.sdc]
    puts "views: $mode constraints in $view_dir"
    exit 0
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# Port drivers belong to the chip's netlist, so the model's arcs must not
# count the constraints' driving cell
set ::pwc_view_timing 1
foreach sdc $sdc_list { read_sdc $sdc }
set_propagated_clock [all_clocks]
set model [file join $view_dir pwc_top_[dict get $corner_name $corner].lib]
write_timing_model -library_name pwc_top_[dict get $corner_name $corner] -cell_name pwc_top $model
puts "views: $corner timing model $model"
