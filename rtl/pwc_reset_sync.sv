// ----------------------------------------------------------------------
// pwc_reset_sync.sv: reset synchronizer for assertion and release
// ----------------------------------------------------------------------

module pwc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_ports,
  output logic rst_core
);

  logic [2:0] stage;
  logic       functional;

  // Sampling stages
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // Scan drives both resets straight from the pin in test mode. Each
  // bypass is one kit cell, Y = test_mode ? ~rst_n : ~stage, so that case
  // analysis on test_mode cuts the raw reset off the core in functional
  // mode; synthesis would merge a written select into the reset logic.
  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AOI22x1_ASAP7_75t_L u_select_ports (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage[1]),
    .Y  (rst_ports)
  );

  AOI22x1_ASAP7_75t_L u_select_core (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage[2]),
    .Y  (rst_core)
  );

endmodule
