// Teardown sequence: epoch advance, stream fence, credit sweep and event.
module rxv_sweep
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [255:0][3:0] conn_epoch,

  // REQUESTS FROM THE REGISTERS
  input  logic              td_req,
  input  logic [7:0]        td_req_conn,
  output logic              td_busy,
  output logic              td_flag,
  output logic [7:0]        td_flag_conn,
  output logic              td_finished,

  // INGRESS
  output logic              td_valid,
  input  logic              td_ready,
  output logic [7:0]        td_conn,
  input  logic              td_done,

  // CREDIT SWEEP
  output logic              sw_start,
  output logic [7:0]        sw_conn,
  output logic [3:0]        sw_epoch,
  input  logic              sw_done,

  // RELEASE SIDE
  input  logic              rel_active,
  input  logic [7:0]        rel_conn,
  input  logic [3:0]        rel_epoch,

  // EVENT
  output logic              ev_td_valid,
  input  logic              ev_td_ready,
  output logic [63:0]       ev_td_data
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH_GROUP,
    FETCH_EPOCH,
    OFFER,
    DRAIN,
    EVENT,
    FINISH
  } state_t;

  state_t state;
  logic [7:0] conn;
  logic [15:0][3:0] group_epoch;   // conn_epoch[16g + conn[3:0]]
  logic [3:0] old_epoch;
  logic [3:0] new_epoch;
  logic stream_done;
  logic credits_done;
  logic taken;
  logic old_release;
  logic drained;

  // EPOCH OF THE CONNECTION
  // The 256-way select is split over two registered stages for timing.
  // Epochs change only through this unit, so the value is settled by OFFER.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_epoch[group] <= conn_epoch[16 * group + int'(conn[3:0])];
    end
  end

  always_ff @(posedge clk) begin
    old_epoch <= group_epoch[conn[7:4]];
  end

  // WAIT CONDITIONS
  assign taken = td_valid && td_ready;
  assign old_release = rel_active && rel_conn == conn && rel_epoch != new_epoch;
  assign drained = (stream_done || td_done) && (credits_done || sw_done) && !old_release;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:        if (td_req) state <= FETCH_GROUP;
        FETCH_GROUP: state <= FETCH_EPOCH;
        FETCH_EPOCH: state <= OFFER;
        OFFER:       if (taken) state <= DRAIN;
        DRAIN:       if (drained) state <= EVENT;
        EVENT:       if (ev_td_ready) state <= FINISH;
        FINISH:      state <= IDLE;
        default:     state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conn <= '0;
    end else if (state == IDLE && td_req) begin
      conn <= td_req_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_epoch <= '0;
    end else if (taken) begin
      new_epoch <= old_epoch + 4'd1;
    end
  end

  // Busy stays up through the cycle of td_finished, so the finish toggle in the
  // registers and the fall of td_busy leave on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      td_busy <= 1'b0;
    end else if (state == IDLE && td_req) begin
      td_busy <= 1'b1;
    end else if (state == FINISH) begin
      td_busy <= 1'b0;
    end
  end

  // INGRESS OFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      td_valid <= 1'b0;
    end else if (state == FETCH_EPOCH) begin
      td_valid <= 1'b1;
    end else if (taken) begin
      td_valid <= 1'b0;
    end
  end

  assign td_conn = conn;
  assign td_flag = taken;
  assign td_flag_conn = conn;

  // CREDIT SWEEP START
  always_ff @(posedge clk) begin
    if (rst) begin
      sw_start <= 1'b0;
    end else begin
      sw_start <= taken;
    end
  end

  assign sw_conn = conn;
  assign sw_epoch = new_epoch;

  // COMPLETIONS
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      stream_done <= 1'b0;
    end else if (td_done) begin
      stream_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      credits_done <= 1'b0;
    end else if (sw_done) begin
      credits_done <= 1'b1;
    end
  end

  // EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_td_valid <= 1'b0;
    end else if (state == DRAIN && drained) begin
      ev_td_valid <= 1'b1;
    end else if (ev_td_ready) begin
      ev_td_valid <= 1'b0;
    end
  end

  assign ev_td_data = {EVT_TEARDOWN, 4'd0, conn, new_epoch, 44'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      td_finished <= 1'b0;
    end else begin
      td_finished <= ev_td_valid && ev_td_ready;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) td_req |-> state == IDLE && !td_busy)
    else $error("teardown requested while one is in progress");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && td_valid && !td_ready |=> td_valid && $stable(td_conn))
    else $error("teardown offer dropped or changed before it was taken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && ev_td_valid && !ev_td_ready |=> ev_td_valid && $stable(ev_td_data))
    else $error("teardown event dropped or changed before it was taken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) td_done |-> state == DRAIN || (state == OFFER && taken))
    else $error("td_done outside a teardown");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) sw_done |-> state == DRAIN)
    else $error("sw_done outside a teardown");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) ev_td_valid |-> state == EVENT)
    else $error("teardown event outside its state");

endmodule
