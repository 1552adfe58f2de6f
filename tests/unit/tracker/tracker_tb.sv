// Unit testbench of the pending-PDU tracker.
`timescale 1ns/1ps
module tracker_tb;
  import rxv_pkg::*;

  localparam int ENTRIES = 16;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic              rst;
  logic              cpl_valid;
  logic              cpl_ready;
  cpl_rec_t          cpl;
  logic              dec_valid;
  decision_t         dec;
  logic [255:0][3:0] conn_epoch;
  logic              td_flag;
  logic [7:0]        td_flag_conn;
  logic [5:0]        wr_seq_after;
  logic [5:0]        wr_seq_done;
  logic              rls_valid;
  logic              rls_ready;
  logic [1:0]        rls_mode;
  logic [3:0]        rls_reason;
  cpl_rec_t          rls_pdu;
  logic              rls_done;
  logic              pg_wait_helps;

  rxv_tracker #(
    .PENDING_ENTRIES (ENTRIES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl           (cpl),
    .dec_valid     (dec_valid),
    .dec           (dec),
    .conn_epoch    (conn_epoch),
    .td_flag       (td_flag),
    .td_flag_conn  (td_flag_conn),
    .wr_seq_after  (wr_seq_after),
    .wr_seq_done   (wr_seq_done),
    .rls_valid     (rls_valid),
    .rls_ready     (rls_ready),
    .rls_mode      (rls_mode),
    .rls_reason    (rls_reason),
    .rls_pdu       (rls_pdu),
    .rls_done      (rls_done),
    .pg_wait_helps (pg_wait_helps)
  );

  // MODEL
  class Pdu;
    int        number;
    cpl_rec_t  rec;
    logic [3:0] reason;         // the admission decision
    int        after;
    int        made;            // epoch advances of its connection before it began
    bit        accepted;
    bit        retired;
    bit        handed;
    bit        done;
    bit [1:0]  mode;
    bit [3:0]  why;
  endclass

  class Event;
    bit is_record;
    Pdu pdu;
  endclass

  Event events[$];
  Pdu   in_order[$];            // accepted, not yet handed
  Pdu   unretired[$];           // accepted, still in the tracker
  Pdu   out_order[$];           // handed, pages not yet back
  Pdu   all[$];
  int   done_due[$];
  int   cycle = 0;
  int   errors = 0;
  int   count_seq = 0;
  int   done_seq = 0;
  bit   seq_hold = 0;
  int   rls_percent = 80;
  int   same_cycle = 0;
  int   mode_count[4] = '{default: 0};
  int   handed_total = 0;
  int   number = 0;
  int   later_used = 0;
  int   direct_used = 0;
  int   advances[256] = '{default: 0};
  bit   fence_request = 0;
  int   fence_request_conn;
  bit   fence_applied = 0;      // the advance driven in the last cycle
  int   fence_applied_conn;
  bit   eager = 0;              // offer a waiting record or decision in every cycle
  int   wrap_fenced = 0;        // fenced although its epoch is current again
  int   arrive_marked = 0;      // record taken in the cycle after an advance of its connection
  int   shift_marked = 0;       // advance of a connection held behind the head, during a retirement
  int   fenced_total = 0;
  int   register_marked = 0;    // fenced by an advance while it waited in the release register

  function automatic void fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endfunction

  function automatic Pdu make(int conn, logic [7:0] ptype, logic [3:0] reason, logic [3:0] early, bit wants, bit ddgst_ok, int words, bit stale);
    Pdu p = new;
    p.number = number++;
    p.rec = '0;
    p.rec.conn = 8'(conn);
    p.rec.epoch = stale ? conn_epoch[conn] + 4'd1 : conn_epoch[conn];
    p.made = advances[conn];
    p.rec.ptype = ptype;
    p.rec.last_pdu = 1'($urandom);
    p.rec.cid = 16'($urandom);
    p.rec.ttag = 10'($urandom);
    p.rec.datao = $urandom;
    p.rec.start_lane = 6'($urandom);
    p.rec.pdo = 8'($urandom);
    p.rec.pay_len = 16'($urandom);
    p.rec.first_page = 8'($urandom);
    p.rec.last_page = 8'($urandom);
    p.rec.start_bank = 2'($urandom);
    p.rec.words = 9'(words);
    p.rec.expect_decision = wants;
    p.rec.ddgst_ok = ddgst_ok;
    p.rec.early = early;
    p.reason = reason;
    all.push_back(p);
    return p;
  endfunction

  // Outcome as the release rules give it, worked out when the PDU retires into the release
  // register. A PDU is fenced when its epoch differs from the connection's, or when its
  // connection's epoch advanced after the PDU began, however often it wrapped since.
  // Modes: 0 dropped with an event, 1 released, 2 termination request, 3 dropped without one.
  function automatic void outcome(Pdu p);
    bit framing;
    bit pass;
    bit advanced;
    framing = p.rec.early == RSN_FRAMING;
    advanced = advances[p.rec.conn] != p.made;
    if (p.rec.expect_decision && p.reason != RSN_PASS)
      p.why = p.reason;
    else if (p.rec.early == RSN_PASS && !p.rec.ddgst_ok)
      p.why = RSN_DDGST;
    else if (p.rec.early == RSN_FENCED || p.rec.epoch != conn_epoch[p.rec.conn] || advanced)
      p.why = RSN_FENCED;
    else if (p.rec.early == RSN_NOSPACE)
      p.why = RSN_NOSPACE;
    else
      p.why = RSN_PASS;
    if (!framing && p.why == RSN_FENCED && p.rec.early != RSN_FENCED && p.rec.epoch == conn_epoch[p.rec.conn])
      wrap_fenced++;
    if (!framing && p.why == RSN_FENCED)
      fenced_total++;
    pass = !framing && p.why == RSN_PASS;
    if (framing)
      p.mode = 2'd3;
    else if (pass && p.rec.ptype == TYPE_TERM)
      p.mode = 2'd2;
    else if (pass)
      p.mode = 2'd1;
    else
      p.mode = 2'd0;
  endfunction

  // An advance that reaches the release register before staging takes the PDU fences it too.
  // One that the tracker registers in the cycle of the handover is left to staging.
  function automatic void refence(Pdu p);
    if (p.rec.early == RSN_FRAMING)
      return;
    if (p.why != RSN_PASS && p.why != RSN_NOSPACE)
      return;
    p.why = RSN_FENCED;
    p.mode = 2'd0;
    fenced_total++;
    register_marked++;
  endfunction

  function automatic void add_record(Pdu p);
    Event e = new;
    e.is_record = 1'b1;
    e.pdu = p;
    events.push_back(e);
  endfunction

  function automatic void add_decision(Pdu p);
    Event e = new;
    e.is_record = 1'b0;
    e.pdu = p;
    events.push_back(e);
  endfunction

  // DRIVE
  bit pair_record;
  bit pair_decision;
  Pdu record_pdu;

  function automatic void drive();
    cpl_valid = 1'b0;
    dec_valid = 1'b0;
    cpl = '0;
    dec = '0;
    // The epoch steps in the cycle after the advance is driven, as the flags do at its edge.
    if (fence_applied) begin
      conn_epoch[fence_applied_conn] = conn_epoch[fence_applied_conn] + 4'd1;
      advances[fence_applied_conn]++;
    end
    fence_applied = fence_request;
    fence_applied_conn = fence_request_conn;
    td_flag = fence_request;
    td_flag_conn = 8'(fence_request_conn);
    fence_request = 1'b0;
    if (!seq_hold) begin
      count_seq++;
      if (count_seq - done_seq > 2 + $urandom % 10)
        done_seq = done_seq + 1 + $urandom % 2;
    end
    wr_seq_after = 6'(count_seq);
    wr_seq_done = 6'(done_seq);
    if (events.size() != 0 && (eager || $urandom % 4 != 0)) begin
      Event e;
      e = events[0];
      if (!e.is_record) begin
        dec_valid = 1'b1;
        dec.conn = e.pdu.rec.conn;
        dec.reason = e.pdu.reason;
        void'(events.pop_front());
        if (events.size() != 0 && events[0].is_record && cpl_ready && pair_record) begin
          cpl_valid = 1'b1;
          cpl = events[0].pdu.rec;
          record_pdu = events[0].pdu;
          void'(events.pop_front());
          same_cycle++;
        end
      end else if (cpl_ready) begin
        cpl_valid = 1'b1;
        cpl = e.pdu.rec;
        record_pdu = e.pdu;
        void'(events.pop_front());
        if (events.size() != 0 && !events[0].is_record && pair_decision) begin
          dec_valid = 1'b1;
          dec.conn = events[0].pdu.rec.conn;
          dec.reason = events[0].pdu.reason;
          void'(events.pop_front());
          same_cycle++;
        end
      end
    end
    rls_ready = ($urandom % 100) < rls_percent;
    rls_done = done_due.size() != 0 && done_due[0] <= cycle;
    if (rls_done)
      void'(done_due.pop_front());
  endfunction

  // SAMPLE BEFORE THE EDGE
  function automatic void sample();
    bit helps;
    helps = 1'b0;
    foreach (in_order[n])
      helps = helps | (in_order[n].rec.words != 0);
    helps = helps | (out_order.size() != 0);
    if (pg_wait_helps !== helps)
      fail($sformatf("pg_wait_helps %b, expected %b", pg_wait_helps, helps));
    if (td_flag_last && !(rls_valid && rls_ready) && in_order.size() != 0 && in_order[0].retired &&
        int'(in_order[0].rec.conn) == td_flag_last_conn)
      refence(in_order[0]);
    if (dut.retire === 1'b1) begin
      if (unretired.size() == 0) begin
        fail("retirement of nothing");
      end else begin
        if (td_flag_last)
          foreach (unretired[n])
            if (n != 0 && int'(unretired[n].rec.conn) == td_flag_last_conn)
              shift_marked++;
        unretired[0].retired = 1'b1;
        outcome(unretired.pop_front());
      end
    end
    if (cpl_valid && cpl_ready) begin
      Pdu p;
      p = record_pdu;
      p.accepted = 1'b1;
      p.after = count_seq;
      if (td_flag_last && int'(p.rec.conn) == td_flag_last_conn)
        arrive_marked++;
      unretired.push_back(p);
      in_order.push_back(p);
    end
    if (rls_valid && rls_ready) begin
      Pdu p;
      if (in_order.size() == 0) begin
        fail("release of nothing");
      end else begin
        p = in_order.pop_front();
        if (rls_pdu !== p.rec)
          fail($sformatf("released PDU %0d out of order or changed", p.number));
        if (rls_mode !== p.mode)
          fail($sformatf("PDU %0d mode %0d, expected %0d", p.number, rls_mode, p.mode));
        if (p.mode == 2'd0 && rls_reason !== p.why)
          fail($sformatf("PDU %0d reason %0d, expected %0d", p.number, rls_reason, p.why));
        mode_count[p.mode]++;
        if (done_seq < p.after)
          fail($sformatf("PDU %0d handed before its words landed", p.number));
        p.handed = 1'b1;
        handed_total++;
        out_order.push_back(p);
        done_due.push_back(cycle + 1 + $urandom % 5);
      end
    end
    if (rls_done)
      void'(out_order.pop_front());
    later_used += dut.u_decisions.store_later;
    direct_used += dut.u_decisions.direct & dut.u_decisions.take;
  endfunction

  // The advance driven in the cycle before, as the tracker holds it at its own register.
  bit td_flag_last = 0;
  int td_flag_last_conn;

  always @(negedge clk) begin
    if (!rst) begin
      cycle++;
      td_flag_last = td_flag;
      td_flag_last_conn = td_flag_conn;
      drive();
      #0.2;
      sample();
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic settle(int limit);
    int start;
    start = cycle;
    while ((events.size() != 0 || in_order.size() != 0 || out_order.size() != 0) && cycle - start < limit)
      step();
    repeat (3)
      step();
    if (cycle - start >= limit)
      fail($sformatf("not settled: events %0d waiting %0d handed %0d", events.size(), in_order.size(), out_order.size()));
  endtask

  // Decisions before and after their records, in one cycle with them, and two ahead.
  task automatic decision_order();
    Pdu a;
    Pdu b;
    Pdu c;
    Pdu d1;
    Pdu d2;
    Pdu e1;
    Pdu e2;
    Pdu f;
    a = make(1, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    b = make(1, TYPE_H2CDATA, RSN_OFFSET, RSN_PASS, 3, 1, 3, 0);
    c = make(1, TYPE_CAPSULE, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    d1 = make(2, TYPE_H2CDATA, RSN_TAG, RSN_PASS, 1, 1, 2, 0);
    d2 = make(2, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    e1 = make(3, TYPE_H2CDATA, RSN_CCCID, RSN_PASS, 1, 1, 2, 0);
    e2 = make(3, TYPE_H2CDATA, RSN_LENGTH, RSN_PASS, 1, 1, 2, 0);
    f = make(4, TYPE_TERM, RSN_PASS, RSN_PASS, 1, 1, 1, 0);
    pair_record = 1'b0;
    pair_decision = 1'b1;
    add_decision(a);
    add_record(a);
    add_record(b);
    add_decision(b);
    add_decision(c);
    add_record(c);
    add_decision(d1);
    add_decision(d2);
    add_record(d1);
    add_record(d2);
    add_record(e1);
    add_record(e2);
    add_decision(e1);
    add_decision(e2);
    add_record(f);
    add_decision(f);
    settle(500);
  endtask

  // Records held back by a full tracker while the next decisions of two connections arrive, so
  // both connections are two decisions ahead at once. With +later_overflow a third connection
  // joins them, which the later-decision check must stop.
  task automatic two_ahead();
    Pdu filler[$];
    Pdu a[2];
    Pdu b[2];
    Pdu c[2];
    bit overflow;
    overflow = $test$plusargs("later_overflow");
    seq_hold = 1'b1;
    pair_record = 1'b0;
    pair_decision = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      Pdu p;
      p = make(7, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 1, 0);
      add_decision(p);
      add_record(p);
    end
    for (int k = 0; k < 2; k++) begin
      a[k] = make(30, TYPE_H2CDATA, k == 0 ? RSN_OFFSET : RSN_PASS, RSN_PASS, 1, 1, 2, 0);
      b[k] = make(31, TYPE_H2CDATA, k == 0 ? RSN_PASS : RSN_LENGTH, RSN_PASS, 1, 1, 2, 0);
      if (overflow)
        c[k] = make(32, TYPE_CAPSULE, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    end
    for (int k = 0; k < 2; k++) begin
      add_decision(a[k]);
      add_decision(b[k]);
      if (overflow)
        add_decision(c[k]);
    end
    for (int k = 0; k < 2; k++) begin
      add_record(a[k]);
      add_record(b[k]);
      if (overflow)
        add_record(c[k]);
    end
    repeat (100)
      step();
    if (dut.u_decisions.later_valid !== 2'b11)
      fail("two connections did not both wait two decisions ahead");
    seq_hold = 1'b0;
    settle(2000);
  endtask

  // Random traffic over eight connections.
  // A late decision follows its record within a few events, as admission answers within a
  // bounded time, and always comes before anything later of its connection.
  Pdu late[$];
  int late_wait[$];

  function automatic void age_late(int conn);
    for (int n = 0; n < late.size(); n++) begin
      late_wait[n]--;
      if (late_wait[n] <= 0 || int'(late[n].rec.conn) == conn) begin
        add_decision(late[n]);
        late.delete(n);
        late_wait.delete(n);
        n--;
      end
    end
  endfunction

  task automatic random_traffic(int count);
    int made;
    made = 0;
    pair_record = 1'b1;
    pair_decision = 1'b1;
    while (made < count) begin
      int conn;
      Pdu p;
      logic [7:0] ptype;
      logic [3:0] reason;
      logic [3:0] early;
      int pick;
      conn = 8 + $urandom % 8;
      pick = $urandom % 10;
      ptype = pick < 6 ? TYPE_H2CDATA : pick < 8 ? TYPE_CAPSULE : pick < 9 ? TYPE_TERM : 8'h33;
      reason = ($urandom % 4 == 0) ? 4'(1 + $urandom % 8) : RSN_PASS;
      pick = $urandom % 20;
      early = pick == 0 ? RSN_NOSPACE : pick == 1 ? RSN_FENCED : pick == 2 ? RSN_FRAMING : RSN_PASS;
      p = make(conn, ptype, reason, early, $urandom % 10 != 0, $urandom % 8 != 0, $urandom % 5, $urandom % 12 == 0);
      age_late(conn);
      if (p.rec.expect_decision && $urandom % 2) begin
        add_decision(p);
        add_record(p);
      end else begin
        add_record(p);
        if (p.rec.expect_decision) begin
          late.push_back(p);
          late_wait.push_back(1 + $urandom % 4);
        end
      end
      made++;
    end
    age_late(-1);
    while (late.size() != 0)
      age_late(-1);
    settle(20000);
  endtask

  // Sixteen records fill the tracker while no word lands.
  task automatic fill();
    int got;
    seq_hold = 1'b1;
    for (int i = 0; i < ENTRIES + 4; i++) begin
      Pdu p;
      p = make(5, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
      add_decision(p);
      add_record(p);
    end
    repeat (200)
      step();
    got = in_order.size();
    $display("records taken while no word lands: %0d", got);
    if (got != ENTRIES)
      fail($sformatf("tracker took %0d records, expected %0d", got, ENTRIES));
    if (cpl_ready)
      fail("cpl_ready high with the tracker full");
    seq_hold = 1'b0;
    settle(2000);
  endtask

  // The write counts wrap many times while the head is held by the release port.
  task automatic long_hold();
    Pdu lone;
    rls_percent = 0;
    lone = make(6, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    add_decision(lone);
    add_record(lone);
    repeat (60)
      step();
    for (int i = 0; i < 10; i++) begin
      Pdu p;
      p = make(6, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
      add_decision(p);
      add_record(p);
    end
    repeat (400)
      step();
    rls_percent = 80;
    settle(2000);
  endtask

  // An epoch advance of a connection, driven in the next cycle.
  task automatic advance(int conn);
    fence_request = 1'b1;
    fence_request_conn = conn;
    step();
  endtask

  // A PDU waits behind a held release while its connection's epoch advances 16 times and comes
  // back to the PDU's own value. A second PDU of the connection waits further back, one of
  // another connection between them, and a last one, whose epoch is 16 advances old, is taken in
  // the cycle after the 16th advance.
  task automatic epoch_wrap();
    Pdu held;
    Pdu first;
    Pdu other;
    Pdu second;
    Pdu late_one;
    int at_start;
    at_start = wrap_fenced;
    rls_percent = 0;
    pair_record = 1'b0;
    pair_decision = 1'b0;
    held = make(40, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    first = make(41, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    other = make(42, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    second = make(41, TYPE_CAPSULE, RSN_PASS, RSN_PASS, 1, 1, 3, 0);
    add_decision(held);
    add_record(held);
    add_record(first);
    add_decision(first);
    add_decision(other);
    add_record(other);
    add_record(second);
    add_decision(second);
    repeat (60)
      step();
    if (!rls_valid || unretired.size() != 3)
      fail("the PDUs did not wait behind the held release");
    for (int k = 0; k < 15; k++) begin
      advance(41);
      repeat (k % 4)
        step();
    end
    advance(43);
    step();
    eager = 1'b1;
    late_one = make(41, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 0, 1, 1, 1);
    advance(41);
    add_record(late_one);
    repeat (10)
      step();
    eager = 1'b0;
    if (conn_epoch[41] != first.rec.epoch)
      fail("the epoch did not come back to the PDU's value");
    rls_percent = 80;
    settle(2000);
    if (first.why != RSN_FENCED || second.why != RSN_FENCED || late_one.why != RSN_FENCED)
      fail("the model did not fence the PDUs of the wrapped connection");
    if (held.mode != 2'd1 || other.mode != 2'd1)
      fail("the model dropped a PDU of another connection");
    $display("epoch wrap: %0d PDUs fenced by advances alone", wrap_fenced - at_start);
    if (wrap_fenced - at_start != 3)
      fail("the wrap case did not fence exactly three PDUs by advances alone");
  endtask

  // A retired PDU waits in the release register while its connection advances 16 times, so that
  // its epoch is current again when staging takes it. A termination request and a record ended
  // by a framing fault then wait there through one advance each.
  task automatic held_release_wrap();
    Pdu held;
    Pdu term;
    Pdu broken;
    rls_percent = 0;
    pair_record = 1'b0;
    pair_decision = 1'b0;
    held = make(44, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 2, 0);
    add_decision(held);
    add_record(held);
    repeat (40)
      step();
    if (!rls_valid || rls_pdu !== held.rec || rls_mode !== 2'd1)
      fail("the PDU is not waiting in the release register as a release");
    for (int k = 0; k < 16; k++) begin
      advance(44);
      repeat (k % 3)
        step();
    end
    repeat (4)
      step();
    if (conn_epoch[44] != held.rec.epoch)
      fail("the epoch did not come back to the PDU's value");
    if (rls_mode !== 2'd0 || rls_reason !== RSN_FENCED)
      fail("the waiting release was not marked fenced");
    rls_percent = 80;
    settle(500);
    rls_percent = 0;
    term = make(45, TYPE_TERM, RSN_PASS, RSN_PASS, 1, 1, 1, 0);
    add_decision(term);
    add_record(term);
    broken = make(46, TYPE_H2CDATA, RSN_PASS, RSN_FRAMING, 0, 1, 1, 0);
    add_record(broken);
    repeat (40)
      step();
    advance(45);
    repeat (4)
      step();
    rls_percent = 100;
    step();
    rls_percent = 0;
    repeat (4)
      step();
    advance(46);
    repeat (4)
      step();
    rls_percent = 80;
    settle(500);
    if (held.why != RSN_FENCED || term.mode != 2'd0 || term.why != RSN_FENCED || broken.mode != 2'd3)
      fail("the model did not fence the waiting releases as expected");
  endtask

  // The ingress reports a teardown done only once the records ahead of it have been taken, so a
  // record waits outside the tracker through one advance of its connection at most.
  function automatic bit may_advance(int conn);
    if (fence_request || fence_applied)
      return 1'b0;
    foreach (events[n])
      if (events[n].is_record && int'(events[n].pdu.rec.conn) == conn && events[n].pdu.made != advances[conn])
        return 1'b0;
    return 1'b1;
  endfunction

  // One random PDU of connections 8 to 11, with its record and decision in either order.
  function automatic void random_pdu();
    Pdu p;
    p = make(8 + $urandom % 4, $urandom % 5 == 0 ? TYPE_CAPSULE : TYPE_H2CDATA, ($urandom % 6 == 0) ? RSN_OFFSET : RSN_PASS,
             ($urandom % 15 == 0) ? RSN_NOSPACE : RSN_PASS, $urandom % 8 != 0, $urandom % 10 != 0, $urandom % 4, 0);
    if (p.rec.expect_decision && $urandom % 2) begin
      add_decision(p);
      add_record(p);
    end else begin
      add_record(p);
      if (p.rec.expect_decision)
        add_decision(p);
    end
  endfunction

  // Random bursts on connections 8 to 11 with epoch advances among them. Every other round the
  // release port is held with a tracker full of records while advances go on, either exactly 16 on
  // one connection, so that its records come back to their own epoch, or any number on any of them.
  task automatic advances_in_traffic(int rounds);
    pair_record = 1'b1;
    pair_decision = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      int target;
      int steps_left;
      repeat (4 + $urandom % 12) begin
        int conn;
        random_pdu();
        conn = 8 + $urandom % 4;
        if ($urandom % 4 == 0 && may_advance(conn))
          advance(conn);
        repeat ($urandom % 3)
          step();
      end
      if (round % 2) begin
        rls_percent = 80;
        for (int wait_cycles = 0; wait_cycles < 2000 && events.size() != 0; wait_cycles++)
          step();
        rls_percent = 0;
        repeat (6 + $urandom % 10)
          random_pdu();
        repeat (40)
          step();
        target = ($urandom % 2) ? 8 + $urandom % 4 : -1;
        steps_left = (target >= 0) ? 16 : 8 + $urandom % 24;
        for (int attempt = 0; attempt < 200 && steps_left != 0; attempt++) begin
          int conn;
          conn = (target >= 0) ? target : 8 + $urandom % 4;
          if (may_advance(conn)) begin
            advance(conn);
            steps_left--;
          end
          repeat (1 + $urandom % 2)
            step();
        end
        rls_percent = 80;
        for (int wait_cycles = 0; wait_cycles < 500 && unretired.size() != 0; wait_cycles++)
          step();
      end
      rls_percent = 20 + $urandom % 70;
    end
    rls_percent = 80;
    settle(20000);
  endtask

  // Reset in the middle of random traffic, then the directed cases again.
  function automatic void check_known();
    if ($isunknown({cpl_ready, rls_valid, pg_wait_helps}))
      fail("a control output is unknown after reset");
  endfunction

  function automatic void check_totals(int records);
    if (handed_total != records)
      fail($sformatf("%0d of %0d records handed on", handed_total, records));
  endfunction

  task automatic reset_in_traffic();
    check_totals(number);
    for (int i = 0; i < 40; i++) begin
      Pdu p;
      p = make(20 + $urandom % 4, TYPE_H2CDATA, RSN_PASS, RSN_PASS, 1, 1, 1 + $urandom % 3, 0);
      add_decision(p);
      add_record(p);
    end
    repeat (30)
      step();
    rst = 1'b1;
    repeat (4)
      step();
    events.delete();
    in_order.delete();
    unretired.delete();
    out_order.delete();
    done_due.delete();
    late.delete();
    late_wait.delete();
    check_known();
    if (cpl_ready)
      fail("records are taken in reset");
    rst = 1'b0;
    handed_total = 0;
    decision_order();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 256; c++)
      conn_epoch[c] = 4'($urandom);
    rst = 1'b1;
    cpl_valid = 1'b0;
    cpl = '0;
    dec_valid = 1'b0;
    dec = '0;
    rls_ready = 1'b0;
    rls_done = 1'b0;
    wr_seq_after = '0;
    wr_seq_done = '0;
    td_flag = 1'b0;
    td_flag_conn = '0;
    repeat (5)
      @(posedge clk);
    #0.1;
    check_known();
    rst = 1'b0;
    repeat (4)
      step();

    decision_order();
    two_ahead();
    random_traffic(600);
    fill();
    long_hold();
    epoch_wrap();
    held_release_wrap();
    advances_in_traffic(40);
    reset_in_traffic();

    check_totals(8);
    $display("records %0d, record and decision in one cycle %0d", number, same_cycle);
    $display("handed by mode: dropped %0d, released %0d, terminations %0d, silent %0d",
             mode_count[0], mode_count[1], mode_count[2], mode_count[3]);
    $display("decisions two ahead %0d, decisions straight into their record %0d", later_used, direct_used);
    $display("fenced %0d, by advances alone %0d, records taken with an advance %0d, advances behind a retiring head %0d, in the release register %0d",
             fenced_total, wrap_fenced, arrive_marked, shift_marked, register_marked);
    if (later_used == 0 || direct_used == 0)
      fail("the decision cases were not all reached");
    if (wrap_fenced < 6 || arrive_marked == 0 || shift_marked == 0 || register_marked < 2)
      fail("the epoch advance cases were not all reached");
    if (mode_count[0] == 0 || mode_count[1] == 0 || mode_count[2] == 0 || mode_count[3] == 0)
      fail("not every release mode was seen");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL");
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
