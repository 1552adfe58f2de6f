// Enable, state-valid and epoch flip-flops of every connection.
module rxv_conn_flags
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // UPDATES
  input  logic              cmd_take,
  input  logic [1:0]        cmd_kind,
  input  logic [7:0]        cmd_conn,
  input  logic              td_flag,
  input  logic [7:0]        td_flag_conn,

  // FLAGS
  output logic [255:0]      conn_enable,
  output logic [255:0]      conn_valid,
  output logic [255:0][3:0] conn_epoch
);

  logic flags_clk;
  logic [255:0] cmd_hit;
  logic [255:0] td_hit;
  logic opening;
  logic disabling;

  // BANK CLOCK GATE
  rxv_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (rst || cmd_take || td_flag),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  // CONNECTION SELECT
  assign opening = cmd_kind == CMD_OPEN;
  assign disabling = cmd_kind == CMD_DISABLE;

  always_comb begin
    for (int index = 0; index < CONNS; index++) begin
      cmd_hit[index] = cmd_take && cmd_conn == 8'(index);
      td_hit[index] = td_flag && td_flag_conn == 8'(index);
    end
  end

  // FLAG UPDATES
  always_ff @(posedge flags_clk) begin
    for (int index = 0; index < CONNS; index++) begin
      if (rst) begin
        conn_enable[index] <= 1'b0;
      end else if (cmd_hit[index] && opening) begin
        conn_enable[index] <= 1'b1;
      end else if (cmd_hit[index] && disabling) begin
        conn_enable[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge flags_clk) begin
    for (int index = 0; index < CONNS; index++) begin
      if (rst) begin
        conn_valid[index] <= 1'b0;
      end else if (td_hit[index]) begin
        conn_valid[index] <= 1'b0;
      end else if (cmd_hit[index] && opening) begin
        conn_valid[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge flags_clk) begin
    for (int index = 0; index < CONNS; index++) begin
      if (rst) begin
        conn_epoch[index] <= 4'd0;
      end else if (td_hit[index]) begin
        conn_epoch[index] <= conn_epoch[index] + 4'd1;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cmd_take && td_flag && cmd_conn == td_flag_conn))
    else $error("command and teardown flag on one connection in one cycle");

endmodule
