// ----------------------------------------------------------------------
// pwc_rr_arbiter.sv: round-robin arbiter with parallel prefix search
// ----------------------------------------------------------------------

module pwc_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  // Each stage doubles the span of the OR, so the depth is log2(N)
  function automatic logic [N-1:0] prefix_or_below(input logic [N-1:0] value);
    logic [N-1:0] span;
    span = value;
    for (int step = 1; step < N; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic         masked_any;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  // ----------------------------------------------------------------------
  // Search
  // ----------------------------------------------------------------------

  assign masked        = request & priority_mask;
  assign masked_below  = prefix_or_below(masked);
  assign request_below = prefix_or_below(request);
  assign masked_any    = |masked;
  assign first_masked  = masked & ~masked_below;
  assign first_any     = request & ~request_below;

  assign grant = enable ? (masked_any ? first_masked : first_any) : '0;

  // ----------------------------------------------------------------------
  // Priority pointer
  // ----------------------------------------------------------------------

  // The prefix of the searched vector is set exactly above the granted
  // requester, so the grant itself needs no prefix of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (enable && (|request)) begin
      priority_mask <= masked_any ? masked_below : request_below;
    end
  end

endmodule
