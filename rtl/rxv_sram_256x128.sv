// Single-port 256 x 128 memory, one macro.
module rxv_sram_256x128 (
  input  logic         clk,
  input  logic         ce,       // access enable
  input  logic         we,       // write when ce
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata     // valid the cycle after a read
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
