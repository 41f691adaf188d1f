# ----------------------------------------------------------------------
# b0.sdc: B0 hold uncertainty and data-net transition limit
# ----------------------------------------------------------------------

# Read after the A0 file of each mode (func, shift or capture), so these
# lines replace A0's values. Units are ps.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Pending the foundry's library correlation, hold uncertainty doubles
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Data nets tighten to 75 ps; clock paths keep their 60 ps
set_max_transition 75 [current_design]
set_max_transition 60 -clock_path [all_clocks]
