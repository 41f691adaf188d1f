# ----------------------------------------------------------------------
# scan_shift.tcl: placed netlist for the scan shift simulation
# ----------------------------------------------------------------------

# Run in the router with SCAN_DATABASE and SCAN_NETLIST set
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
