// ----------------------------------------------------------------------
// pwc_bank_checks.sv: bank snoop and install properties
// ----------------------------------------------------------------------

module pwc_bank_checks
  import pwc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_core,
  input logic                 scan_en,
  input logic                 snoop_compare_valid,
  input logic [1:0]           install_msr,
  input logic [MSRS-1:0][2:0] msr_state
);

  localparam logic [2:0] MSR_INSTALL   = 3'd2;
  localparam logic [2:0] MSR_INSTALLED = 3'd3;

  logic started = 1'b0;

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

  // An installed register is visible for one cycle, in INSTALL_RETIRE, and
  // the snoop intake is closed two cycles ahead of it. snoop_installed_hit
  // therefore never rises, and install_set is never read through it.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (!(snoop_compare_valid && msr_state[install_msr] == MSR_INSTALLED));
    end
  end

`ifdef FORMAL
  // Both sides of the claim are reached
  always_ff @(posedge clk) begin
    if (started) begin
      cover (msr_state[install_msr] == MSR_INSTALLED);
      cover (snoop_compare_valid && msr_state[install_msr] == MSR_INSTALL);
    end
  end
`endif

endmodule

bind pwc_bank pwc_bank_checks u_checks (.*);
