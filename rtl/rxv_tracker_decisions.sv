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

  // The ingress holds a header record until every completion record queued ahead of it has been
  // taken, so a connection is never more than one decision ahead of its records.
  logic [CONNS-1:0]      early_valid;
  logic [CONNS-1:0][3:0] early_reason;

  // TAKE
  logic front;
  logic direct;
  logic store_register;

  assign front = early_valid[take_conn];
  assign direct = store & take & (take_conn == store_conn) & ~front;
  assign store_register = store & ~direct;
  assign taken = front | direct;
  assign taken_reason = front ? early_reason[take_conn] : store_reason;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= '0;
    end else begin
      for (int c = 0; c < CONNS; c++) begin
        if (store_register && store_conn == 8'(c))
          early_valid[c] <= 1'b1;
        else if (take && take_conn == 8'(c))
          early_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONNS; c++) begin
      if (store_register && store_conn == 8'(c))
        early_reason[c] <= store_reason;
    end
  end

  // CHECKS
  // A stored decision finds its register empty, or emptied by the take of the same cycle.
  one_ahead : assert property (@(posedge clk) disable iff (rst) store_register |-> !early_valid[store_conn] || (take && take_conn == store_conn));

endmodule
