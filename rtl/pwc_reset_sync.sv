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

  // Sampling stages
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // Scan drives both resets straight from the pin in test mode
  assign rst_ports = test_mode ? ~rst_n : ~stage[1];
  assign rst_core  = test_mode ? ~rst_n : ~stage[2];

endmodule
