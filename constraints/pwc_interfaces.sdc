# ----------------------------------------------------------------------
# pwc_interfaces.sdc: port drivers, loads, budgets, derates and limits
# ----------------------------------------------------------------------

# Sourced by each mode's file after its clocks and case analysis. Units are
# ps and fF.

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Timing models for the chip leave the drivers to the chip's own netlist.
# The chip's clock tree drives clk and ring_clk at least as strongly as a
# BUFx8, which the integration notes require with the transition that it
# gives at each pin.
if {![info exists ::pwc_view_timing]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM and register-file macros have a typical view only, so they carry
# twice the derate of the standard cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------
# Budgets against the mean clock arrival at the registers
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# IOTLB, west edge, adjacent neighbour
set tlb_inputs  [get_ports {tlb_req_valid tlb_req_data[*] tlb_cpl_ready tlb_inv_ready}]
set tlb_outputs [get_ports {tlb_req_ready tlb_cpl_valid tlb_cpl_data[*] tlb_inv_valid tlb_inv_data[*]}]
set_input_delay  {*}$core_clock -max 333 $tlb_inputs
set_input_delay  {*}$core_clock -min 0   $tlb_inputs
set_output_delay {*}$core_clock -max 333 $tlb_outputs
set_output_delay {*}$core_clock -min 0   $tlb_outputs

# Fabric snoops, east edge, mesh stop across the die
set snp_inputs  [get_ports {snp_req_valid snp_req_data[*] snp_rsp_ready}]
set snp_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_data[*]}]
set_input_delay  {*}$core_clock -max 458 $snp_inputs
set_input_delay  {*}$core_clock -min 0   $snp_inputs
set_output_delay {*}$core_clock -max 458 $snp_outputs
set_output_delay {*}$core_clock -min 0   $snp_outputs

# AXI4 read master, east edge, mesh stop across the die
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*]
                            axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay  {*}$core_clock -max 458 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 458 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# Register ring, south edge, on ring_clk
set_input_delay  {*}$ring_clock -max 2500 [get_ports {ring_data_in[*]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_data_in[*]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {ring_data_out[*]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_data_out[*]}]
