# ----------------------------------------------------------------------
# image.tcl: small picture of the placed layout
# ----------------------------------------------------------------------

# Run in OpenROAD with a Qt platform offscreen; it reads the DEF because
# OpenROAD does not read the router's database.
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "place"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [file join $build_dir $stage.def]

# Supply nets, blockages and the upper layers hide the cells, which show
# as a density map at this scale
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/Pad
                 Misc/Instances/Names Blockages/Routing} {
    lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -resolution 0.5 {*}$options [file join $build_dir $stage.png]
