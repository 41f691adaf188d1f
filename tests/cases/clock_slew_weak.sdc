# ----------------------------------------------------------------------
# clock_slew_weak.sdc: one clock for the weak clock driver case
# ----------------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_max_transition 60 -clock_path [all_clocks]
