# ----------------------------------------------------------------------
# floorplan.tcl: outline, macros, taps, pins and power grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_libraries
read_verilog $netlist
link_design $top_module
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------

# The scan swap comes after this stage, so its growth is counted now and
# the first placement lands on the target utilization.
set twin_area {}
foreach {plain twin} $scan_twins {
    set plain_master [[ord::get_db] findMaster $plain]
    set twin_master  [[ord::get_db] findMaster $twin]
    dict set twin_area $plain [expr {([$twin_master getWidth] * [$twin_master getHeight]
                                      - [$plain_master getWidth] * [$plain_master getHeight]) / double($dbu * $dbu)}]
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $twin_area [$master getName]]} {
            set scan_area [expr {$scan_area + [dict get $twin_area [$master getName]]}]
        }
    }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline was fixed at RTL freeze, 56% at 3:2 from the frozen RTL's
# area (specification, Table 8). A later RTL change must fit it, so the
# stage draws that outline and reports the utilization of the cells that
# it now holds.
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
          $die_width $die_height $core_width $core_height \
          [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Macros, taps, pins and grid
# ----------------------------------------------------------------------

source [file join $flow_root flow macros.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source [file join $flow_root flow pins.tcl]
source [file join $flow_root flow pdn.tcl]

save_stage floorplan
