// ----------------------------------------------------------------------
// pwc_fill.sv: AXI4 read master and shared fill bus
// ----------------------------------------------------------------------

module pwc_fill
  import pwc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_ports,
  input  logic                         rst_core,
  input  logic                         scan_en,
  input  logic                         issue_fills,
  input  logic [3:0]                   rd_req_valid,
  input  logic [3:0][LA_W-1:0]         rd_req_la,
  input  logic [3:0][1:0]              rd_req_msr,
  output logic [3:0]                   rd_req_ready,
  input  logic [SNOOPS-1:0]            pending_valid,
  input  logic [SNOOPS-1:0][LA_W-1:0]  pending_la,
  input  logic                         snoop_take,
  input  logic [LA_W-1:0]              snoop_take_la,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [51:0]                  axi_araddr,
  output logic [3:0]                   axi_arid,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic [3:0]                   axi_arcache,
  output logic [2:0]                   axi_arprot,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [511:0]                 axi_rdata,
  input  logic [3:0]                   axi_rid,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  output logic [3:0]                   fill_valid,
  output logic [1:0]                   fill_msr,
  output logic                         fill_error,
  output logic [511:0]                 fill_data,
  output logic [1:0]                   west_fill_msr,
  output logic                         west_fill_error,
  output logic [511:0]                 west_fill_data,
  input  logic [3:0]                   fill_ready
);

  logic [3:0] blocked;
  logic [3:0] blocked_next;
  logic [3:0] checked;
  logic [3:0] eligible;
  logic [3:0] grant;
  logic [1:0] grant_bank;
  logic       issue;
  logic [1:0] last_bank;

  // Read requests blocked by a snoop of their line. The compare is
  // registered, since the banks of the west half lie across the block, and
  // it takes the snoop being accepted at the port too, so that a snoop
  // blocks the reads of its line from the cycle after its acceptance, as a
  // compare with the waiting snoops alone would.
  logic [3:0] pending_match;
  logic [3:0] arriving_match;

  always_comb begin
    pending_match = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SNOOPS; s++) begin
        if (pending_valid[s] && (pending_la[s] == rd_req_la[b])) begin
          pending_match[b] = 1'b1;
        end
      end
    end
  end

  // The port's compare comes last, after its input delay
  for (genvar b = 0; b < BANKS; b++) begin : g_arriving
    assign arriving_match[b] = snoop_take && (snoop_take_la == rd_req_la[b]);
  end

  assign blocked_next = pending_match | arriving_match;

  // A bank's request has been compared once it is presented in a second
  // cycle; one taken makes room for a new one
  always_ff @(posedge clk) begin
    if (rst_core) begin
      blocked <= '0;
      checked <= '0;
    end else begin
      blocked <= blocked_next;
      checked <= rd_req_valid & ~grant;
    end
  end

  // The address register takes a new read only when it is empty, which
  // keeps axi_arready out of the bank handshake.
  assign eligible = rd_req_valid & checked & ~blocked & {BANKS{issue_fills && !axi_arvalid}};

  // Round robin, starting after the bank served last
  always_comb begin
    grant      = '0;
    grant_bank = '0;
    for (int step = BANKS; step >= 1; step--) begin
      if (eligible[2'(last_bank + 2'(step))]) begin
        grant                           = '0;
        grant[2'(last_bank + 2'(step))] = 1'b1;
        grant_bank                      = 2'(last_bank + 2'(step));
      end
    end
  end

  assign issue        = |grant;
  assign rd_req_ready = grant;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      last_bank <= 2'd3;
    end else if (issue) begin
      last_bank <= grant_bank;
    end
  end

  // Read address channel
  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_araddr <= {rd_req_la[grant_bank], 6'b000000};
      axi_arid   <= {grant_bank, rd_req_msr[grant_bank]};
    end
  end

  // One 64-byte beat, normal non-cacheable, privileged non-secure data
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b011;

  // Fill bus register, loaded straight from the port while rready is 1
  logic       fill_full;
  logic [1:0] fill_bank;
  logic       fill_release;
  logic       fill_gclk;

  pwc_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (axi_rready),
    .test_en (scan_en),
    .gclk    (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_data  <= axi_rdata;
    fill_bank  <= axi_rid[3:2];
    fill_msr   <= axi_rid[1:0];
    fill_error <= axi_rresp[1];
  end

  assign fill_release = fill_full && fill_ready[fill_bank];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_full <= 1'b0;
    end else if (axi_rready) begin
      fill_full <= axi_rvalid;
    end else if (fill_release) begin
      fill_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      axi_rready <= 1'b0;
    end else if (axi_rready) begin
      axi_rready <= !axi_rvalid;
    end else begin
      axi_rready <= !fill_full || fill_release;
    end
  end

  // Banks 0 and 2 lie across the block from the AXI port, so they take the
  // line from a copy of the fill bus register loaded in the cycle after it,
  // and see it valid one cycle later. The register is freed by their ready
  // as before, and the copy is invalid from the cycle of that release on.
  logic beat_taken;
  logic west_full;
  logic west_gclk;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      beat_taken <= 1'b0;
      west_full  <= 1'b0;
    end else begin
      beat_taken <= axi_rready && axi_rvalid;
      west_full  <= fill_full && !fill_release;
    end
  end

  pwc_clock_gate u_west_gate (
    .clk     (clk),
    .enable  (beat_taken),
    .test_en (scan_en),
    .gclk    (west_gclk)
  );

  always_ff @(posedge west_gclk) begin
    west_fill_data  <= fill_data;
    west_fill_msr   <= fill_msr;
    west_fill_error <= fill_error;
  end

  always_comb begin
    fill_valid = '0;
    if (fill_full && fill_bank[0]) begin
      fill_valid[fill_bank] = 1'b1;
    end
    if (west_full && !fill_bank[0]) begin
      fill_valid[fill_bank] = 1'b1;
    end
  end

endmodule
