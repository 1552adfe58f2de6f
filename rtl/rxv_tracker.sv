// Pending-PDU tracker and release sequencer.
module rxv_tracker
  import rxv_pkg::*;
#(
  parameter int PENDING_ENTRIES = 12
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
  input  logic              td_flag,
  input  logic [7:0]        td_flag_conn,

  // STAGING
  input  logic [5:0]        wr_seq_after,
  input  logic [5:0]        wr_seq_done,
  output logic              rls_valid,
  input  logic              rls_ready,
  output logic [1:0]        rls_mode,
  output logic [3:0]        rls_reason,
  output cpl_rec_t          rls_pdu,
  input  logic              rls_done,
  output logic              pg_wait_helps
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
  logic [N-1:0]           entry_fenced;     // an epoch advance of its connection came after it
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

  // EPOCH ADVANCE
  // Every record of the connection that is here at the advance, or arrives with it, began in an
  // older epoch. The mark keeps it fenced even after 16 advances bring the epoch back to its own
  // value. The advance is registered first, so the compare stays off the retirement path. The
  // release register is marked the same way, and staging marks what it has already taken.
  logic         fence_valid;
  logic [7:0]   fence_conn;
  logic [N-1:0] fence_hit;
  logic [N-1:0] fenced_now;
  logic         new_fenced;

  always_ff @(posedge clk) begin
    if (rst)
      fence_valid <= 1'b0;
    else
      fence_valid <= td_flag;
  end

  always_ff @(posedge clk) begin
    fence_conn <= td_flag_conn;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fence_hit[i] = fence_valid & entry_valid[i] & (entry[i].conn == fence_conn);
      fenced_now[i] = entry_fenced[i] | fence_hit[i];
    end
  end

  assign new_fenced = fence_valid & (cpl.conn == fence_conn);

  // QUEUE
  // A chain is the queue seen one entry up, so a retirement moves chain[i + 1] into entry i.
  cpl_rec_t [N:1]    chain;
  logic [N:1][5:0]   chain_after;
  logic [N:1]        chain_valid;
  logic [N:1]        chain_decided;
  logic [N:1][3:0]   chain_reason;
  logic [N:1]        chain_written;
  logic [N:1]        chain_fenced;

  assign chain = {cpl, entry[N-1:1]};
  assign chain_after = {wr_seq_after, entry_after[N-1:1]};
  assign chain_valid = {1'b0, entry_valid[N-1:1]};
  assign chain_decided = {1'b0, decided_now[N-1:1]};
  assign chain_reason = {4'd0, reason_now[N-1:1]};
  assign chain_written = {1'b0, written_now[N-1:1]};
  assign chain_fenced = {1'b0, fenced_now[N-1:1]};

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
        entry_fenced[i] <= new_fenced;
      end else if (retire) begin
        entry_decided[i] <= chain_decided[i + 1];
        entry_reason[i] <= chain_reason[i + 1];
        entry_written[i] <= chain_written[i + 1];
        entry_fenced[i] <= chain_fenced[i + 1];
      end else begin
        entry_decided[i] <= decided_now[i];
        entry_reason[i] <= reason_now[i];
        entry_written[i] <= written_now[i];
        entry_fenced[i] <= fenced_now[i];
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

  // RETIREMENT
  // The head moves into the release register once its decision is in and its words are written.
  // Only the epoch lookup is taken there, so the outcome is worked out from registers.
  cpl_rec_t   head;
  logic       head_ready;
  logic       out_full;         // the release register holds a retired PDU
  logic       handoff;

  assign head = entry[0];
  assign head_ready = entry_valid[0] & (~head.expect_decision | entry_decided[0]) & entry_written[0];
  assign retire = head_ready & (~out_full | handoff);

  logic       rls_clk;
  logic [3:0] out_reason;       // admission decision, or pass when none is expected
  logic [3:0] out_epoch;        // the connection's epoch at retirement
  logic       out_stale;
  logic       out_fenced;       // ended by a teardown, or marked by an epoch advance

  rxv_clock_gate u_rls_gate (
    .clk     (clk),
    .enable  (retire),
    .scan_en (scan_en),
    .gclk    (rls_clk)
  );

  always_ff @(posedge rls_clk) begin
    rls_pdu <= head;
    out_reason <= head.expect_decision ? entry_reason[0] : RSN_PASS;
    out_epoch <= conn_epoch[head.conn];
  end

  // A release that waits for staging can see an advance of its own connection.
  always_ff @(posedge clk) begin
    if (retire)
      out_fenced <= (head.early == RSN_FENCED) | fenced_now[0];
    else if (fence_valid && rls_pdu.conn == fence_conn)
      out_fenced <= 1'b1;
  end

  assign out_stale = out_epoch != rls_pdu.epoch;

  // OUTCOME
  logic       framing;
  logic       fenced;
  logic [3:0] reason;
  logic       pass;
  logic       term_event;

  assign framing = rls_pdu.early == RSN_FRAMING;
  assign fenced = out_fenced | out_stale;

  always_comb begin
    if (out_reason != RSN_PASS)
      reason = out_reason;
    else if (rls_pdu.early == RSN_PASS && !rls_pdu.ddgst_ok)
      reason = RSN_DDGST;
    else if (fenced)
      reason = RSN_FENCED;
    else if (rls_pdu.early == RSN_NOSPACE)
      reason = RSN_NOSPACE;
    else
      reason = RSN_PASS;
  end

  assign pass = ~framing & (reason == RSN_PASS);
  assign term_event = pass & (rls_pdu.ptype == TYPE_TERM);

  // RELEASE REQUEST
  // Every retired PDU goes to staging, which raises its event in order with the east and capsule
  // beats: 0 dropped with an event, 1 released, 2 termination request, 3 dropped without one.
  assign rls_valid = out_full;
  assign handoff = rls_valid & rls_ready;
  assign rls_reason = reason;

  always_comb begin
    if (framing)
      rls_mode = 2'd3;
    else if (term_event)
      rls_mode = 2'd2;
    else if (pass)
      rls_mode = 2'd1;
    else
      rls_mode = 2'd0;
  end

  // HANDSHAKES
  logic [4:0] handed;           // taken by staging, not yet reported back

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      handed <= '0;
    end else begin
      out_full <= retire | (out_full & ~handoff);
      handed <= handed + 5'(handoff) - 5'(rls_done);
    end
  end

  // PAGES HELD
  logic [N-1:0] holds_pages;

  always_comb begin
    for (int i = 0; i < N; i++)
      holds_pages[i] = entry_valid[i] & (entry[i].words != 9'd0);
  end

  assign pg_wait_helps = (|holds_pages) | (out_full & (rls_pdu.words != 9'd0)) | (handed != 5'd0);

  // CHECKS
  record_room  : assert property (@(posedge clk) disable iff (rst !== 1'b0) cpl_valid |-> count <= COUNT_BITS'(N));
  done_matches : assert property (@(posedge clk) disable iff (rst !== 1'b0) rls_done |-> handed != 5'd0);
  handed_room  : assert property (@(posedge clk) disable iff (rst !== 1'b0) handed != 5'd31);
  rls_holds    : assert property (@(posedge clk) disable iff (rst !== 1'b0) rls_valid && !rls_ready |=> rls_valid && $stable(rls_pdu) && ($stable(rls_mode) || rls_mode == 2'd0) && ($stable(rls_reason) || rls_reason == RSN_FENCED));

endmodule
