// ----------------------------------------------------------------------
// ring_checks_false.sv: ring property that the proof must refuse
// ----------------------------------------------------------------------

module pwc_ring_checks (
  input logic       clk,
  input logic       rst_core,
  input logic       scan_en,
  input logic [2:0] state,
  input logic       hold,
  input logic       change,
  input logic       flush_wanted,
  input logic       flush_event
);

  localparam logic [2:0] S_QUIET     = 3'd0;
  localparam logic [2:0] S_FETCH     = 3'd1;
  localparam logic [2:0] S_RUN       = 3'd3;

  logic started = 1'b0;
  logic dropped;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FORMAL
  // Functional mode, from a reset
  always_comb begin
    if (!started) begin
      assume (rst_core);
    end
    assume (!scan_en);
  end
`endif

  // A flush that a change outside S_RUN would drop
  assign dropped = (state != S_RUN) && change && flush_wanted && !flush_event;

  always_ff @(posedge clk) begin
    if (started) begin
      assert (hold == (state == S_RUN));
      assert (!(state == S_FETCH && change));
      assert (!(dropped && (state == S_QUIET || state == S_FETCH)));
    end
  end

endmodule

bind pwc_ring pwc_ring_checks u_checks (.*, .state (3'(state)));
