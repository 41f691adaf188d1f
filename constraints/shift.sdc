# ----------------------------------------------------------------------
# shift.sdc: scan shift mode, both clocks 100 MHz from the tester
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

# Shift selects the scan inputs of every register and opens every clock
# gate; test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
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

# The tester gives both clocks one waveform, and a chain that passes
# between clk and ring_clk registers does so through a lockup latch, so the
# two clocks are timed together here, setup and hold, on the scan inputs.
# Shift selects the scan input of every register, so the functional
# crossings of the ring node into D pins carry nothing in this mode and
# their hold across the two clocks is not a real check. The lists name the
# crossings' destination registers on each side, so that no path inside
# one clock is cut.
# The first stages of the two handshake synchronizers are crossing
# destinations too: acknowledge comes from ring_clk, request from clk.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_ring.got_*/D u_ring.seen_*/D u_ring.bankdis_applied*/D u_ring.cfg_enable*/D
                   u_ring.flush_wanted*/D u_ring.inject_pending*/D u_ring.perr_pending*/D
                   u_ring.u_acknowledge_sync.first*/D}]
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins {u_ring.copy_*/D u_ring.perr_log*/D u_ring.u_request_sync.first*/D}]
