// Admission decisions that came before their completion record.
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

  // A connection's first early decision waits in its own register. A record held back by a full
  // tracker lets the next decision of its connection arrive first, and the ingress holds at most
  // two records, so two later decisions are the most that can wait across all connections.
  localparam int LATER = 2;

  logic [CONNS-1:0]      early_valid;
  logic [CONNS-1:0][3:0] early_reason;

  // LATER DECISIONS, OLDEST FIRST
  logic [LATER-1:0]      later_valid;
  logic [LATER-1:0][7:0] later_conn;
  logic [LATER-1:0][3:0] later_reason;

  // TAKE
  logic             front;
  logic             same_conn;
  logic [LATER-1:0] later_hit;
  logic             moves;
  logic             move_index;
  logic             direct;
  logic             store_full;
  logic             store_later;
  logic             store_register;

  assign front = early_valid[take_conn];
  assign same_conn = take_conn == store_conn;

  always_comb begin
    for (int k = 0; k < LATER; k++)
      later_hit[k] = later_valid[k] & (later_conn[k] == take_conn);
  end

  assign moves = take & front & (|later_hit);
  assign move_index = ~later_hit[0];
  assign direct = store & take & same_conn & ~front;
  assign store_full = (take & same_conn) ? moves : early_valid[store_conn];
  assign store_later = store & ~direct & store_full;
  assign store_register = store & ~direct & ~store_full;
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
          early_valid[c] <= moves;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONNS; c++) begin
      if (store_register && store_conn == 8'(c))
        early_reason[c] <= store_reason;
      else if (moves && take_conn == 8'(c))
        early_reason[c] <= later_reason[move_index];
    end
  end

  // LATER QUEUE
  // The entry that moves up leaves a gap that the newer entry closes, so age stays by position.
  logic [LATER-1:0]      kept_valid;
  logic [LATER-1:0][7:0] kept_conn;
  logic [LATER-1:0][3:0] kept_reason;
  logic                  append_index;

  always_comb begin
    kept_valid = later_valid;
    kept_conn = later_conn;
    kept_reason = later_reason;
    if (moves && !move_index) begin
      kept_valid = {1'b0, later_valid[1]};
      kept_conn[0] = later_conn[1];
      kept_reason[0] = later_reason[1];
    end else if (moves) begin
      kept_valid[1] = 1'b0;
    end
    append_index = kept_valid[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      later_valid <= '0;
    end else begin
      later_valid <= kept_valid;
      if (store_later)
        later_valid[append_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    later_conn <= kept_conn;
    later_reason <= kept_reason;
    if (store_later) begin
      later_conn[append_index] <= store_conn;
      later_reason[append_index] <= store_reason;
    end
  end

  // CHECKS
  later_room     : assert property (@(posedge clk) disable iff (rst !== 1'b0) store_later |-> !kept_valid[LATER-1]);
  later_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0) later_valid[1] |-> later_valid[0]);
  later_behind0  : assert property (@(posedge clk) disable iff (rst !== 1'b0) later_valid[0] |-> early_valid[later_conn[0]]);
  later_behind1  : assert property (@(posedge clk) disable iff (rst !== 1'b0) later_valid[1] |-> early_valid[later_conn[1]]);

endmodule
