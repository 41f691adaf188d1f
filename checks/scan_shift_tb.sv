// ----------------------------------------------------------------------
// scan_shift_tb.sv: shifts a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam real Period = 10.0;

  logic               clk;
  logic [Chains-1:0]  scan_in;
  logic [Chains-1:0]  scan_out;
  logic [31:0]        state [Chains];
  int                 cycles;

  // Shift mode: scan_en and test_mode high, resets released
  pwc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .tlb_req_valid (1'b0),
    .tlb_req_ready (),
    .tlb_req_data  ('0),
    .tlb_cpl_valid (),
    .tlb_cpl_ready (1'b0),
    .tlb_cpl_data  (),
    .tlb_inv_valid (),
    .tlb_inv_ready (1'b0),
    .tlb_inv_data  (),
    .snp_req_valid (1'b0),
    .snp_req_ready (),
    .snp_req_data  ('0),
    .snp_rsp_valid (),
    .snp_rsp_ready (1'b0),
    .snp_rsp_data  (),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_arcache   (),
    .axi_arprot    (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rdata     ('0),
    .axi_rid       ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .ring_data_in  ('0),
    .ring_data_out (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks share one 100 MHz waveform in shift mode
  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  // Pattern: one xorshift sequence per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Each line gives the cycle, the bits driven and the bits seen before
  // the edge, chain 15 first. The inputs start unknown because the clock's
  // first step from X acts as a rising edge on some registers, which
  // would otherwise load a known bit one cycle early.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    for (int chain = 0; chain < Chains; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    scan_in = 'x;
    $display("scan shift: %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
