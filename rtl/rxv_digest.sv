// CRC32C engines over lane-masked 512-bit words.
module rxv_digest (
  input  logic clk
);

endmodule
