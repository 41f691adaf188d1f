// ----------------------------------------------------------------------
// clock_gate_model.v: latch clock gate model for the proofs
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  always @* begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
