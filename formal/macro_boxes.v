// ----------------------------------------------------------------------
// macro_boxes.v: SRAM macros with free read data for the proofs
// ----------------------------------------------------------------------

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  assign rd_out = $anyseq;

endmodule
