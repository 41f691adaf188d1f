# ----------------------------------------------------------------------
# layout_hooks.tcl: laypnr settings that OpenROAD's commands lack
# ----------------------------------------------------------------------

# Sourced by the route and repair stages (flow/route.tcl, flow/repair.tcl)

# Price of speed in setup repair: percent of cell area that 1 % of the
# period is worth. laypnr's default is 1.2, and its log suggests 10 to 30
# where the core has room, which this one has (about 32,000 um2 free at
# global route). From 10 on, misses up to 8 % of the period also get its
# near-miss steps and small changes to the clock tree.
proc set_repair_price {percent} {
    set_opt_config -area_per_period $percent
}
