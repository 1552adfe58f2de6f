// Pending-PDU tracker and release sequencer.
module rxv_tracker
  import rxv_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // COMPLETIONS AND DECISIONS
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  cpl_rec_t          cpl,
  input  logic              dec_valid,
  input  decision_t         dec,
  input  logic [255:0][3:0] conn_epoch,

  // STAGING
  input  logic [5:0]        wr_seq_after,
  input  logic [5:0]        wr_seq_done,
  output logic              rls_valid,
  input  logic              rls_ready,
  output logic [1:0]        rls_mode,
  output cpl_rec_t          rls_pdu,
  input  logic              rls_done,
  output logic              pg_wait_helps,

  // EVENTS AND COUNTS
  output logic              ev_pdu_valid,
  input  logic              ev_pdu_ready,
  output logic [63:0]       ev_pdu_data,
  output logic              cnt_released,
  output logic              cnt_dropped
);

  localparam int N = PENDING_ENTRIES;
  localparam int COUNT_BITS = $clog2(N + 1);

  // ENTRIES, OLDEST FIRST
  // The queue shifts on every retirement, so the head is always entry 0 and needs no read mux.
  cpl_rec_t [N-1:0]       entry;
  logic [N-1:0][5:0]      entry_after;      // write count that covers the PDU's words
  logic [N-1:0]           entry_valid;
  logic [N-1:0]           entry_decided;
  logic [N-1:0][3:0]      entry_reason;
  logic [N-1:0]           entry_written;
  logic [COUNT_BITS-1:0]  count;

  logic       accept;
  logic       retire;
  logic [COUNT_BITS-1:0] place;

  assign accept = cpl_valid & cpl_ready;
  assign place = count - COUNT_BITS'(retire);

  // DECISIONS
  logic [N-1:0] waiting;
  logic [N-1:0] first_waiting;
  logic         any_waiting;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < N; i++) begin
      waiting[i] = entry_valid[i] & entry[i].expect_decision & ~entry_decided[i] & (entry[i].conn == dec.conn);
      first_waiting[i] = dec_valid & waiting[i] & ~found;
      found = found | waiting[i];
    end
    any_waiting = found;
  end

  logic       taken;
  logic [3:0] taken_reason;

  rxv_tracker_decisions u_decisions (
    .clk          (clk),
    .rst          (rst),
    .store        (dec_valid & ~any_waiting),
    .store_conn   (dec.conn),
    .store_reason (dec.reason),
    .take         (accept & cpl.expect_decision),
    .take_conn    (cpl.conn),
    .taken        (taken),
    .taken_reason (taken_reason)
  );

  // WORDS WRITTEN
  // A count has passed once the landing count is less than half the ring ahead of it.
  logic [N-1:0] decided_now;
  logic [N-1:0] written_now;
  logic [N-1:0][3:0] reason_now;
  logic new_written;

  function automatic logic passed(logic [5:0] done, logic [5:0] after);
    return 1'((done - after) >> 5) == 1'b0;
  endfunction

  always_comb begin
    for (int i = 0; i < N; i++) begin
      written_now[i] = entry_written[i] | passed(wr_seq_done, entry_after[i]);
      decided_now[i] = entry_decided[i] | first_waiting[i];
      reason_now[i] = first_waiting[i] ? dec.reason : entry_reason[i];
    end
  end

  assign new_written = passed(wr_seq_done, wr_seq_after);

  // QUEUE
  // A chain is the queue seen one entry up, so a retirement moves chain[i + 1] into entry i.
  cpl_rec_t [N:1]    chain;
  logic [N:1][5:0]   chain_after;
  logic [N:1]        chain_valid;
  logic [N:1]        chain_decided;
  logic [N:1][3:0]   chain_reason;
  logic [N:1]        chain_written;

  assign chain = {cpl, entry[N-1:1]};
  assign chain_after = {wr_seq_after, entry_after[N-1:1]};
  assign chain_valid = {1'b0, entry_valid[N-1:1]};
  assign chain_decided = {1'b0, decided_now[N-1:1]};
  assign chain_reason = {4'd0, reason_now[N-1:1]};
  assign chain_written = {1'b0, written_now[N-1:1]};

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic     arrive;
    logic     gclk;
    cpl_rec_t stored;
    logic [5:0] stored_after;

    assign arrive = accept & (place == COUNT_BITS'(i));

    rxv_clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive | (retire & chain_valid[i + 1])),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (arrive) begin
        stored <= cpl;
        stored_after <= wr_seq_after;
      end else begin
        stored <= chain[i + 1];
        stored_after <= chain_after[i + 1];
      end
    end

    assign entry[i] = stored;
    assign entry_after[i] = stored_after;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (accept && place == COUNT_BITS'(i)) begin
        entry_decided[i] <= cpl.expect_decision & taken;
        entry_reason[i] <= taken_reason;
        entry_written[i] <= new_written;
      end else if (retire) begin
        entry_decided[i] <= chain_decided[i + 1];
        entry_reason[i] <= chain_reason[i + 1];
        entry_written[i] <= chain_written[i + 1];
      end else begin
        entry_decided[i] <= decided_now[i];
        entry_reason[i] <= reason_now[i];
        entry_written[i] <= written_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (accept && place == COUNT_BITS'(i))
          entry_valid[i] <= 1'b1;
        else if (retire)
          entry_valid[i] <= chain_valid[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      cpl_ready <= 1'b0;
    end else begin
      count <= place + COUNT_BITS'(accept);
      cpl_ready <= (place + COUNT_BITS'(accept)) < COUNT_BITS'(N);
    end
  end

  // OUTCOME OF THE HEAD
  cpl_rec_t   head;
  logic       head_ready;
  logic       framing;
  logic       fenced;
  logic [3:0] reason;
  logic       pass;
  logic       term_event;
  logic       drop_event;

  assign head = entry[0];
  assign head_ready = entry_valid[0] & (~head.expect_decision | entry_decided[0]) & entry_written[0];
  assign framing = head.early == RSN_FRAMING;
  assign fenced = (head.early == RSN_FENCED) | (conn_epoch[head.conn] != head.epoch);

  always_comb begin
    if (head.expect_decision && entry_reason[0] != RSN_PASS)
      reason = entry_reason[0];
    else if (head.early == RSN_PASS && !head.ddgst_ok)
      reason = RSN_DDGST;
    else if (fenced)
      reason = RSN_FENCED;
    else if (head.early == RSN_NOSPACE)
      reason = RSN_NOSPACE;
    else
      reason = RSN_PASS;
  end

  assign pass = ~framing & (reason == RSN_PASS);
  assign term_event = pass & (head.ptype == TYPE_TERM);
  assign drop_event = ~framing & ~pass;

  // Retirement also waits for the event register, even when the head turns out to raise none,
  // to keep the epoch lookup off the queue's shift enable.
  assign retire = head_ready & (~rls_valid | rls_ready) & (~ev_pdu_valid | ev_pdu_ready);

  // RELEASE REQUEST
  logic rls_clk;

  rxv_clock_gate u_rls_gate (
    .clk     (clk),
    .enable  (retire),
    .scan_en (scan_en),
    .gclk    (rls_clk)
  );

  always_ff @(posedge rls_clk) begin
    rls_mode <= {1'b0, pass};
    rls_pdu <= head;
  end

  // EVENT
  logic        ev_clk;
  logic [15:0] ev_cid;
  logic [9:0]  ev_ttag;

  assign ev_cid = (head.ptype == TYPE_H2CDATA || head.ptype == TYPE_CAPSULE || head.ptype == TYPE_TERM) ? head.cid : 16'd0;
  assign ev_ttag = (head.ptype == TYPE_H2CDATA) ? head.ttag : 10'd0;

  rxv_clock_gate u_ev_gate (
    .clk     (clk),
    .enable  (retire & (term_event | drop_event)),
    .scan_en (scan_en),
    .gclk    (ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    if (term_event)
      ev_pdu_data <= {EVT_TERM, 4'd0, head.conn, head.epoch, head.ptype, ev_cid, ev_ttag, 10'd0};
    else
      ev_pdu_data <= {EVT_DROP, reason, head.conn, head.epoch, head.ptype, ev_cid, ev_ttag, 10'd0};
  end

  // HANDSHAKES AND COUNTS
  logic [2:0] handed;           // released or dropped, pages not yet back

  always_ff @(posedge clk) begin
    if (rst) begin
      rls_valid <= 1'b0;
      ev_pdu_valid <= 1'b0;
      cnt_released <= 1'b0;
      cnt_dropped <= 1'b0;
      handed <= '0;
    end else begin
      if (retire)
        rls_valid <= 1'b1;
      else if (rls_ready)
        rls_valid <= 1'b0;
      if (retire && (term_event || drop_event))
        ev_pdu_valid <= 1'b1;
      else if (ev_pdu_ready)
        ev_pdu_valid <= 1'b0;
      cnt_released <= retire & pass;
      cnt_dropped <= retire & drop_event;
      handed <= handed + 3'(rls_valid & rls_ready) - 3'(rls_done);
    end
  end

  // PAGES HELD
  logic [N-1:0] holds_pages;

  always_comb begin
    for (int i = 0; i < N; i++)
      holds_pages[i] = entry_valid[i] & (entry[i].words != 9'd0);
  end

  assign pg_wait_helps = (|holds_pages) | (rls_valid & (rls_pdu.words != 9'd0)) | (handed != 3'd0);

  // CHECKS
  record_room  : assert property (@(posedge clk) disable iff (rst) cpl_valid |-> count <= COUNT_BITS'(N));
  done_matches : assert property (@(posedge clk) disable iff (rst) rls_done |-> handed != 3'd0);
  handed_room  : assert property (@(posedge clk) disable iff (rst) handed != 3'd7);
  rls_holds    : assert property (@(posedge clk) disable iff (rst) rls_valid && !rls_ready |=> rls_valid && $stable(rls_pdu) && $stable(rls_mode));
  ev_holds     : assert property (@(posedge clk) disable iff (rst) ev_pdu_valid && !ev_pdu_ready |=> ev_pdu_valid && $stable(ev_pdu_data));

endmodule
