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
  input  logic [3:0]                   fill_ready
);

  // Read requests blocked by a snoop of their line
  logic [3:0] blocked;
  logic [3:0] eligible;
  logic [3:0] grant;
  logic [1:0] grant_bank;
  logic       issue;
  logic [1:0] last_bank;

  always_comb begin
    blocked = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SNOOPS; s++) begin
        if (pending_valid[s] && (pending_la[s] == rd_req_la[b])) begin
          blocked[b] = 1'b1;
        end
      end
    end
  end

  // The address register takes a new read only when it is empty, which
  // keeps axi_arready out of the bank handshake.
  assign eligible = rd_req_valid & ~blocked & {BANKS{issue_fills && !axi_arvalid}};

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

  always_comb begin
    fill_valid = '0;
    if (fill_full) begin
      fill_valid[fill_bank] = 1'b1;
    end
  end

endmodule
