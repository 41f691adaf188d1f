// ----------------------------------------------------------------------
// pwc_arbiter_checks.sv: round-robin arbiter grant properties
// ----------------------------------------------------------------------

module pwc_arbiter_checks #(
  parameter int N = 4
) (
  input logic         clk,
  input logic [N-1:0] request,
  input logic         enable,
  input logic [N-1:0] grant
);

  // The priority mask starts from any value, so the grant is checked for
  // every mask and not only for those that the pointer update produces.
  always_comb begin
    assert ((grant & (grant - 1'b1)) == '0);
    assert ((grant & ~request) == '0);
    assert ((grant != '0) == (enable && (request != '0)));
  end

endmodule

bind pwc_rr_arbiter pwc_arbiter_checks #(.N (N)) u_checks (.*);
