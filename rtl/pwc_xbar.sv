// ----------------------------------------------------------------------
// pwc_xbar.sv: bank arbiters, lookup request register, response paths
// ----------------------------------------------------------------------

module pwc_xbar
  import pwc_pkg::*;
#(
  parameter int WALKERS = WALKERS_DEFAULT
) (
  input  logic                      clk,
  input  logic                      rst_core,
  input  logic                      scan_en,
  input  logic [WALKERS-1:0]        lookup_valid,
  input  logic [WALKERS-1:0][1:0]   lookup_bank,
  input  lookup_req_t [WALKERS-1:0] lookup_req,
  output logic [WALKERS-1:0]        lookup_grant,
  output logic [3:0]                bank_grant,
  input  logic [3:0]                lane_credit_ok,
  input  logic [3:0]                bank_block,
  input  logic                      hold,
  output logic [3:0]                bank_req_valid,
  output lookup_req_t [3:0]         bank_req,
  input  logic [3:0]                bank_rsp_valid,
  input  lookup_rsp_t [3:0]         bank_rsp,
  input  logic [3:0]                bank_fill_done_valid,
  input  logic [3:0][1:0]           bank_fill_done_msr,
  input  logic [3:0]                bank_fill_done_error,
  output logic [3:0]                rsp_valid,
  output lookup_rsp_t [3:0]         rsp,
  output logic [3:0]                fill_done_valid,
  output logic [3:0][1:0]           fill_done_msr,
  output logic [3:0]                fill_done_error
);

  localparam int REQ_BITS = $bits(lookup_req_t);

  logic [3:0][WALKERS-1:0] bank_request;
  logic [3:0][WALKERS-1:0] bank_select;
  logic [3:0]              arbiter_enable;
  logic [3:0]              request_clock;

  // ----------------------------------------------------------------------
  // Arbiters and request registers
  // ----------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic [REQ_BITS-1:0] selected;
    lookup_req_t         request_q;

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_request
      assign bank_request[bank][walker] = lookup_valid[walker] & (lookup_bank[walker] == 2'(bank));
    end

    assign arbiter_enable[bank] = lane_credit_ok[bank] & ~bank_block[bank] & ~hold;

    pwc_rr_arbiter #(
      .N (WALKERS)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst_core),
      .request (bank_request[bank]),
      .enable  (arbiter_enable[bank]),
      .grant   (bank_select[bank])
    );

    assign bank_grant[bank] = |bank_select[bank];

    // One-hot request mux
    always_comb begin
      selected = '0;
      for (int walker = 0; walker < WALKERS; walker++) begin
        selected = selected | (lookup_req[walker] & {REQ_BITS{bank_select[bank][walker]}});
      end
    end

    pwc_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (bank_grant[bank]),
      .test_en (scan_en),
      .gclk    (request_clock[bank])
    );

    always_ff @(posedge request_clock[bank]) begin
      request_q <= lookup_req_t'(selected);
    end

    assign bank_req[bank] = request_q;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        bank_req_valid[bank] <= 1'b0;
      end else begin
        bank_req_valid[bank] <= bank_grant[bank];
      end
    end

  end

  // ----------------------------------------------------------------------
  // Grants back to the walkers
  // ----------------------------------------------------------------------

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_grant
    assign lookup_grant[walker] = bank_select[0][walker] | bank_select[1][walker]
                                | bank_select[2][walker] | bank_select[3][walker];
  end

  // ----------------------------------------------------------------------
  // Responses and fill completions
  // ----------------------------------------------------------------------

  assign rsp_valid       = bank_rsp_valid;
  assign rsp             = bank_rsp;
  assign fill_done_valid = bank_fill_done_valid;
  assign fill_done_msr   = bank_fill_done_msr;
  assign fill_done_error = bank_fill_done_error;

endmodule
