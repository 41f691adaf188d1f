# ----------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of pwc_top at the SS corner
# ----------------------------------------------------------------------

# Run as: gatesyn tools/synth.tcl OUT_DIR WALKERS|default THREADS [RTL_DIR]
lassign $argv out_dir walkers threads rtl_dir
set root [file normalize [file join [file dirname [info script]] ..]]
if {$rtl_dir eq ""} { set rtl_dir [file join $root rtl] }
set platform $::env(PLATFORM_DIR)
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first: it sets the units and is the only flavour of registers and
# clock gates. RVT and SLVT add combinational cells. Macros come last.
set cell_groups {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz}
read_liberty [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach flavour {LVT RVT SLVT} {
    foreach group $cell_groups {
        read_liberty [file join $lib_dir asap7sc7p5t_[format $group $flavour]]
    }
}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
    read_liberty [file join $lib_dir $macro.lib]
}

read_lef -tech [file join $lef_dir asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $lef_dir $macro.lef]
}

# Registers must have a scan twin (SDFH, SDFL) for the scan swap in layout,
# so flip-flops with Q, with set and reset, and latches are barred. The
# lockup latches of the scan chains are placed by the layout. Scan cells and
# the other clock gates are for layout and wrappers only, and the fractional
# sizes crowd pins as the standard flow says.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICGx2*_ASAP7_75t_* ICGx3*_ASAP7_75t_* ICGx4*_ASAP7_75t_*
    ICGx5*_ASAP7_75t_* ICGx6*_ASAP7_75t_* ICGx8*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep the names and count of the RTL, for the equivalence
# check and the scan swap; none is joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set packages [lsort [glob -nocomplain [file join $rtl_dir *_pkg.sv]]]
set modules  [lsort [lsearch -all -inline -not [glob [file join $rtl_dir *.sv]] *_pkg.sv]]
set sources  [concat $packages $modules]

# WALKERS is the RTL's default unless one is given
set parameters [expr {$walkers eq "default" ? {} : [list -parameter WALKERS=$walkers]}]
read_rtl -top pwc_top {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff -read_dir [file join $root constraints] \
    [file join $root constraints func.sdc]

# ----------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------

# Inner stages guide the equivalence check
synthesize -stages [file join $out_dir stages]
report_results > [file join $out_dir results.rpt]
report_cell_usage -flat > [file join $out_dir cell_usage.rpt]
report_design_area > [file join $out_dir area.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
write_netlist -flat [file join $out_dir pwc_top.v]
