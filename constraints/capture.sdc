# ----------------------------------------------------------------------
# capture.sdc: scan capture mode, both clocks 100 MHz from the tester
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Capture takes the functional inputs of every register, with the reset
# synchronizers and clock gates under test control.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] pwc_interfaces.sdc]

# Scan chains, south edge
set_input_delay  {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# In test mode the tester drives both resets in step with the clocks, and
# they reach every register through the synchronizer bypass.
set_input_delay {*}$core_clock -max 2000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0    [get_ports rst_n]
set_input_delay {*}$ring_clock -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0    [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Capture pulses the two domains apart, and the functional crossings pass
# a synchronizer or the ring node's handshake as in functional mode. Only
# the wire and logic delay is bounded, to one core period without clock
# latency, and hold across the crossing is not a real check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
