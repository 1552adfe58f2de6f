// Staging macros: four banks of four, with their input registers.
module rxv_stage_banks (
  input  logic              clk,
  input  logic              rst,
  input  logic              write_slot,       // macros write in this cycle

  // WRITE SLOT
  input  logic [3:0]        write_hold,
  input  logic [3:0][7:0]   write_page,
  input  logic [3:0][511:0] write_data,

  // READ SLOT
  input  logic [3:0]        read_issue,
  input  logic [3:0][7:0]   read_page,
  output logic [3:0]        read_arrive,      // read data valid in this cycle
  output logic [3:0][511:0] read_data
);

  // MACRO INPUTS
  // Writes and reads alternate, so one address register per bank serves both.
  logic [3:0]      ce;
  logic [3:0]      we;
  logic [3:0][7:0] addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
      read_arrive <= '0;
    end else begin
      if (write_slot) begin
        ce <= read_issue;
        we <= '0;
      end else begin
        ce <= write_hold;
        we <= '1;
      end
      read_arrive <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot)
      addr <= read_page;
    else
      addr <= write_page;
  end

  // BANKS
  rxv_sram_256x128 u_bank0_0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (write_data[0][127:0]),
    .rdata (read_data[0][127:0])
  );

  rxv_sram_256x128 u_bank0_1 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (write_data[0][255:128]),
    .rdata (read_data[0][255:128])
  );

  rxv_sram_256x128 u_bank0_2 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (write_data[0][383:256]),
    .rdata (read_data[0][383:256])
  );

  rxv_sram_256x128 u_bank0_3 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (write_data[0][511:384]),
    .rdata (read_data[0][511:384])
  );

  rxv_sram_256x128 u_bank1_0 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (write_data[1][127:0]),
    .rdata (read_data[1][127:0])
  );

  rxv_sram_256x128 u_bank1_1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (write_data[1][255:128]),
    .rdata (read_data[1][255:128])
  );

  rxv_sram_256x128 u_bank1_2 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (write_data[1][383:256]),
    .rdata (read_data[1][383:256])
  );

  rxv_sram_256x128 u_bank1_3 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (write_data[1][511:384]),
    .rdata (read_data[1][511:384])
  );

  rxv_sram_256x128 u_bank2_0 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (write_data[2][127:0]),
    .rdata (read_data[2][127:0])
  );

  rxv_sram_256x128 u_bank2_1 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (write_data[2][255:128]),
    .rdata (read_data[2][255:128])
  );

  rxv_sram_256x128 u_bank2_2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (write_data[2][383:256]),
    .rdata (read_data[2][383:256])
  );

  rxv_sram_256x128 u_bank2_3 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (write_data[2][511:384]),
    .rdata (read_data[2][511:384])
  );

  rxv_sram_256x128 u_bank3_0 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (write_data[3][127:0]),
    .rdata (read_data[3][127:0])
  );

  rxv_sram_256x128 u_bank3_1 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (write_data[3][255:128]),
    .rdata (read_data[3][255:128])
  );

  rxv_sram_256x128 u_bank3_2 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (write_data[3][383:256]),
    .rdata (read_data[3][383:256])
  );

  rxv_sram_256x128 u_bank3_3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (write_data[3][511:384]),
    .rdata (read_data[3][511:384])
  );

  // CHECKS
  slots_alternate : assert property (@(posedge clk) disable iff (rst !== 1'b0) ce != 4'h0 |-> we == {4{write_slot}});

endmodule
