// Behavioural model of the 256 x 128 macro for unit tests, with plain writes.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The kit's model ORs each write into the old word, so a word written twice
  // reads back wrong; this one replaces it.
  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // An access never has an unknown address.
  assert property (@(posedge clk) !((ce_in === 1'b1) && $isunknown(addr_in)));

endmodule
