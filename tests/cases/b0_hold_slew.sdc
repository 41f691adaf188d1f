# ----------------------------------------------------------------------
# b0_hold_slew.sdc: one clock for the B0 failure case
# ----------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]
