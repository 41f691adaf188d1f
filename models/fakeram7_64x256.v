// ----------------------------------------------------------------------
// fakeram7_64x256.v: simulation model of the 64x256 tag macro
// ----------------------------------------------------------------------

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];

  // A write cycle also reads, so rd_out shows the word it replaced
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
