// Admission decisions that came before their completion record, one register per connection.
module rxv_tracker_decisions
  import rxv_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // DECISION FOUND NO WAITING ENTRY
  input  logic       store,
  input  logic [7:0] store_conn,
  input  logic [3:0] store_reason,

  // NEW RECORD THAT EXPECTS A DECISION
  input  logic       take,
  input  logic [7:0] take_conn,
  output logic       taken,
  output logic [3:0] taken_reason
);

  logic [CONNS-1:0]      early_valid;
  logic [CONNS-1:0][3:0] early_reason;

  // SECOND DECISION
  // A record held back by a full tracker can let the next PDU's decision of its connection
  // arrive first. Only the connection whose record is held can be two decisions ahead.
  logic       second_valid;
  logic [7:0] second_conn;
  logic [3:0] second_reason;

  // TAKE
  logic front;
  logic second_moves;
  logic direct;
  logic same_conn;
  logic store_full;
  logic store_second;
  logic store_register;

  assign front = early_valid[take_conn];
  assign same_conn = take_conn == store_conn;
  assign second_moves = take & front & second_valid & (second_conn == take_conn);
  assign direct = store & take & same_conn & ~front;
  assign store_full = (take & same_conn) ? second_moves : early_valid[store_conn];
  assign store_second = store & ~direct & store_full;
  assign store_register = store & ~direct & ~store_full;
  assign taken = front | direct;
  assign taken_reason = front ? early_reason[take_conn] : store_reason;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      for (int c = 0; c < CONNS; c++) begin
        if (store_register && store_conn == 8'(c))
          early_valid[c] <= 1'b1;
        else if (take && take_conn == 8'(c))
          early_valid[c] <= second_moves;
      end
      if (store_second)
        second_valid <= 1'b1;
      else if (second_moves)
        second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONNS; c++) begin
      if (store_register && store_conn == 8'(c))
        early_reason[c] <= store_reason;
      else if (second_moves && take_conn == 8'(c))
        early_reason[c] <= second_reason;
    end
    if (store_second) begin
      second_conn <= store_conn;
      second_reason <= store_reason;
    end
  end

  // CHECKS
  second_free : assert property (@(posedge clk) disable iff (rst) store_second |-> !second_valid || second_moves);
  second_after_first : assert property (@(posedge clk) disable iff (rst) second_valid |-> early_valid[second_conn]);

endmodule
