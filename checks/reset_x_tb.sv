// ----------------------------------------------------------------------
// reset_x_tb.sv: no unknown control output after both resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths: the interface specification, section 8
  localparam int CoreResetCycles = 8;
  localparam int RingResetCycles = 4;

  // Idle cycles with every ready low, then with every ready high
  localparam int HeldCycles = 2000;
  localparam int OpenCycles = 2000;

  localparam real ClockPeriod = 0.834;
  localparam real RingPeriod  = 5.0;
  localparam real RingPhase   = 1.3;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         readies;
  logic         tlb_req_ready;
  logic         tlb_cpl_valid;
  logic [127:0] tlb_cpl_data;
  logic         tlb_inv_valid;
  logic [91:0]  tlb_inv_data;
  logic         snp_req_ready;
  logic         snp_rsp_valid;
  logic [3:0]   snp_rsp_data;
  logic         axi_arvalid;
  logic [51:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rready;
  logic [15:0]  ring_data_out;
  logic [15:0]  scan_out;

  pwc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .tlb_req_valid (1'b0),
    .tlb_req_ready (tlb_req_ready),
    .tlb_req_data  ('0),
    .tlb_cpl_valid (tlb_cpl_valid),
    .tlb_cpl_ready (readies),
    .tlb_cpl_data  (tlb_cpl_data),
    .tlb_inv_valid (tlb_inv_valid),
    .tlb_inv_ready (readies),
    .tlb_inv_data  (tlb_inv_data),
    .snp_req_valid (1'b0),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  ('0),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (readies),
    .snp_rsp_data  (snp_rsp_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (readies),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     ('0),
    .axi_rid       ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .ring_data_in  ('0),
    .ring_data_out (ring_data_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(ClockPeriod / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RingPhase);
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  // Resets: both asserted together from the start, each for its minimum
  int core_edges;
  int ring_edges;
  int cycle;
  int unknown_count;
  int first_invalidation;

  initial begin
    rst_n = 1'b0;
    repeat (CoreResetCycles) @(posedge clk);
    #(ClockPeriod / 4) rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RingResetCycles) @(posedge ring_clk);
    #(RingPeriod / 4) ring_rst_n = 1'b1;
  end

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  task automatic report(input string name, input logic [127:0] value);
    if (unknown_count < 20)
      $display("reset x: %s unknown (%b) at clk cycle %0d", name, value[15:0], cycle);
    unknown_count++;
  endtask

  // Core outputs from the third clk edge after rst_n falls
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      if (unknown(tlb_req_ready)) report("tlb_req_ready", tlb_req_ready);
      if (unknown(tlb_cpl_valid)) report("tlb_cpl_valid", tlb_cpl_valid);
      if (unknown(tlb_inv_valid)) report("tlb_inv_valid", tlb_inv_valid);
      if (unknown(snp_req_ready)) report("snp_req_ready", snp_req_ready);
      if (unknown(snp_rsp_valid)) report("snp_rsp_valid", snp_rsp_valid);
      if (unknown(axi_arvalid))   report("axi_arvalid", axi_arvalid);
      if (unknown(axi_rready))    report("axi_rready", axi_rready);
      if (unknown({axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}))
        report("axi_ar fixed fields", {axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot});
      if (unknown(scan_out))      report("scan_out", scan_out);

      // Data under a valid
      if (tlb_cpl_valid === 1'b1 && unknown(tlb_cpl_data)) report("tlb_cpl_data", tlb_cpl_data);
      if (tlb_inv_valid === 1'b1 && unknown(tlb_inv_data)) report("tlb_inv_data", tlb_inv_data);
      if (snp_rsp_valid === 1'b1 && unknown(snp_rsp_data)) report("snp_rsp_data", snp_rsp_data);
      if (axi_arvalid === 1'b1 && unknown({axi_araddr, axi_arid})) report("axi_araddr", {axi_araddr, axi_arid});

      if (tlb_inv_valid === 1'b1 && first_invalidation < 0)
        first_invalidation = cycle;
    end
  end

  // Ring output from the third ring_clk edge after ring_rst_n falls
  always @(negedge ring_clk) begin
    if (ring_edges >= 3 && unknown(ring_data_out))
      report("ring_data_out", ring_data_out);
  end

  // Run and verdict
  initial begin
    readies = 1'b0;
    unknown_count = 0;
    first_invalidation = -1;
    for (cycle = 0; cycle < HeldCycles + OpenCycles; cycle++) begin
      @(negedge clk);
      if (cycle == HeldCycles)
        readies = 1'b1;
    end
    $display("reset x: %0d clk cycles, readies low for the first %0d, first invalidation at cycle %0d",
             HeldCycles + OpenCycles, HeldCycles, first_invalidation);
    if (unknown_count != 0) begin
      $display("reset x: FAIL, %0d unknown samples", unknown_count);
      $error("unknown control output after reset");
    end else if (first_invalidation < 0) begin
      $display("reset x: FAIL, no invalidation after the reset");
      $error("the block did not come out of reset");
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
