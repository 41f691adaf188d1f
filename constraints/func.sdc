# ----------------------------------------------------------------------
# func.sdc: functional mode, core clock 1.2 GHz, ring clock 200 MHz
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The ring clock is timed at six core periods, just under its 5 ns, so
# that the timer finds a common period for the two clocks.
create_clock -name clk      -period 833  [get_ports clk]
create_clock -name ring_clk -period 4998 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional use holds both test controls low: no scan shift, and the
# reset and clock gate bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] pwc_interfaces.sdc]

# Scan ports carry no data here, but the last register of each chain still
# drives its output. The IOTLB budget keeps those paths short.
set_input_delay  {*}$core_clock -max 333 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 333 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asynchronous. While test_mode is 0, ring_rst_n reaches
# only the first stage of its reset synchronizer, and rst_n that of its
# own and the gate of axi_arvalid, whose slave shares the reset. Every path
# from a reset pin is bounded to one period of its clock without clock
# latency, and hold has no meaning on an asynchronous input. The input
# delays only give the resets a clock. That of rst_n is taken at the
# clock's source, so that its bound to axi_arvalid leaves the AXI output
# budget to the slave and ARVALID falls within the cycle in which the
# slave sees rst_n fall.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 833  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4998 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing passes a two-stage
# synchronizer or the ring node's handshake, so only the wire and logic
# delay is bounded, to one core period without clock latency. Hold across
# the crossing is not a real check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
