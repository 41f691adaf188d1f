// ----------------------------------------------------------------------
// pwc_sram_rf32x46.sv: wrapper of the 32x46 two-port register file
// ----------------------------------------------------------------------

module pwc_sram_rf32x46 (
  input  logic        clk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  // Both ports on clk, whole-word writes
  fakeregfile_32x46 u_ram (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
