// Unit testbench of the staging banks, page allocator and release datapath.
`timescale 1ns/1ps
module stage_tb;
  import rxv_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic              rst;
  logic              core_ready;
  logic              wr_valid;
  logic              wr_ready;
  logic [511:0]      wr_data;
  wr_target_t [1:0]  wr_target;
  logic [5:0]        wr_seq_after;
  logic [5:0]        wr_seq_done;
  logic [1:0]        pg_avail;
  logic [1:0][7:0]   pg_page;
  logic [1:0]        pg_take;
  logic [1:0]        pg_link_valid;
  logic [1:0][7:0]   pg_link_from;
  logic              rls_valid;
  logic              rls_ready;
  logic [1:0]        rls_mode;
  logic [3:0]        rls_reason;
  cpl_rec_t          rls_pdu;
  logic              rls_done;
  logic [255:0][3:0] conn_epoch;
  logic              td_flag;
  logic [7:0]        td_flag_conn;
  logic              rel_active;
  logic [7:0]        rel_conn;
  logic [3:0]        rel_epoch;
  logic              dma_valid;
  logic              dma_ready;
  logic [511:0]      dma_data;
  logic [63:0]       dma_keep;
  logic [95:0]       dma_desc;
  logic              dma_last;
  logic              cap_valid;
  logic              cap_ready;
  logic [255:0]      cap_data;
  logic [7:0]        cap_conn;
  logic              cap_last;
  logic              ev_pdu_valid;
  logic              ev_pdu_ready;
  logic [63:0]       ev_pdu_data;
  logic              cnt_released;
  logic              cnt_dropped;

  rxv_stage dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .core_ready    (core_ready),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_target     (wr_target),
    .wr_seq_after  (wr_seq_after),
    .wr_seq_done   (wr_seq_done),
    .pg_avail      (pg_avail),
    .pg_page       (pg_page),
    .pg_take       (pg_take),
    .pg_link_valid (pg_link_valid),
    .pg_link_from  (pg_link_from),
    .rls_valid     (rls_valid),
    .rls_ready     (rls_ready),
    .rls_mode      (rls_mode),
    .rls_reason    (rls_reason),
    .rls_pdu       (rls_pdu),
    .rls_done      (rls_done),
    .conn_epoch    (conn_epoch),
    .td_flag       (td_flag),
    .td_flag_conn  (td_flag_conn),
    .rel_active    (rel_active),
    .rel_conn      (rel_conn),
    .rel_epoch     (rel_epoch),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .dma_keep      (dma_keep),
    .dma_desc      (dma_desc),
    .dma_last      (dma_last),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_conn      (cap_conn),
    .cap_last      (cap_last),
    .ev_pdu_valid  (ev_pdu_valid),
    .ev_pdu_ready  (ev_pdu_ready),
    .ev_pdu_data   (ev_pdu_data),
    .cnt_released  (cnt_released),
    .cnt_dropped   (cnt_dropped)
  );

  // MODEL OF THE STREAMS
  class Pdu;
    int           order;
    cpl_rec_t     rec;
    byte unsigned image[];
    int           offset;
    int           first_word;
    int           last_word;
    int           start_bank;
    int           place_page[int];
    int           cur_page;
    int           pages[$];
    int           after;
    bit [1:0]     mode;         // 0 dropped, 1 released, 2 termination, 3 dropped silently
    bit [3:0]     reason;
    bit           written;
    bit           complete;
    int           east_taken;
    int           cap_taken;
  endclass

  class Conn;
    int           number;
    byte unsigned stream[$];
    Pdu           pdus[$];
    int           next_word;
    int           next_cut;
  endclass

  class Beat;
    Conn conn;
    int  word;
    int  cut;             // lanes present in this write
  endclass

  class Item;
    Pdu           pdu;
    bit           last_of_pdu;
    bit           abort;
    bit [511:0]   data;
    bit [63:0]    keep;
    bit           last;
    bit [95:0]    desc;
    bit [255:0]   cdata;
  endclass

  class Event;
    Pdu           pdu;
    bit [63:0]    data;
    bit           killed;
  endclass

  Beat  beats[$];
  Pdu   owner[int];

  // LANDING CHECK
  // Once the landing count passes a request, its words must be in the macros, unless a later
  // request has already rewritten the same place.
  class Request;
    int         number;
    bit [511:0] data;
    int         place[$];
  endclass

  Request requests[$];
  int     request_count = 0;
  int     landed_count = 0;
  int     landed_checked = 0;
  int     latest_writer[int];

  function automatic bit [511:0] macro_word(int page, int bank);
    case (bank)
      0: return {dut.u_banks.u_bank0_3.u_macro.mem[page], dut.u_banks.u_bank0_2.u_macro.mem[page],
                 dut.u_banks.u_bank0_1.u_macro.mem[page], dut.u_banks.u_bank0_0.u_macro.mem[page]};
      1: return {dut.u_banks.u_bank1_3.u_macro.mem[page], dut.u_banks.u_bank1_2.u_macro.mem[page],
                 dut.u_banks.u_bank1_1.u_macro.mem[page], dut.u_banks.u_bank1_0.u_macro.mem[page]};
      2: return {dut.u_banks.u_bank2_3.u_macro.mem[page], dut.u_banks.u_bank2_2.u_macro.mem[page],
                 dut.u_banks.u_bank2_1.u_macro.mem[page], dut.u_banks.u_bank2_0.u_macro.mem[page]};
      default: return {dut.u_banks.u_bank3_3.u_macro.mem[page], dut.u_banks.u_bank3_2.u_macro.mem[page],
                       dut.u_banks.u_bank3_1.u_macro.mem[page], dut.u_banks.u_bank3_0.u_macro.mem[page]};
    endcase
  endfunction

  function automatic void check_landing();
    landed_count += int'(6'(wr_seq_done - 6'(landed_count)));
    while (requests.size() != 0 && requests[0].number < landed_count) begin
      Request r;
      r = requests.pop_front();
      foreach (r.place[n]) begin
        if (latest_writer[r.place[n]] == r.number) begin
          landed_checked++;
          if (macro_word(r.place[n] / 4, r.place[n] % 4) !== r.data)
            fail($sformatf("request %0d counted as landed before its word reached page %0d bank %0d",
                           r.number, r.place[n] / 4, r.place[n] % 4));
        end
      end
    end
  endfunction
  Pdu   completed[$];
  Pdu   presented;
  Item  east_q[$];
  Item  cap_q[$];
  Event ev_q[$];
  Conn  conns[int];
  int   last_bank = 3;
  int   release_count = 0;
  int   done_count = 0;
  int   handed_count = 0;
  int   last_order_taken = -1;
  int   errors = 0;
  int   cycle = 0;
  int   ready_mode = 0;          // 0 always, 1 random, 2 held low, 3 east held low
  int   ready_percent = 70;
  int   accepted_writes = 0;
  int   first_write_cycle = -1;
  int   last_write_cycle = -1;
  int   east_beats = 0;
  int   first_east_cycle = -1;
  int   last_east_cycle = -1;
  int   same_bank_slots = 0;
  int   east_checked = 0;
  int   cap_checked = 0;
  int   aborts_checked = 0;
  int   events_checked = 0;
  int   fenced_checked = 0;
  int   released_expected = 0;
  int   dropped_expected = 0;
  int   released_seen = 0;
  int   dropped_seen = 0;
  int   two_target_writes = 0;
  bit   rls_hold = 0;            // keep completed PDUs back from the release port
  bit   fence_seen = 0;          // the advance that staging registered at the last edge
  int   fence_seen_conn;
  int   handover_marks = 0;      // releases taken in the cycle that an advance of their connection is registered
  int   slot_first_bank = -1;

  function automatic void fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endfunction

  function automatic Conn get_conn(int number);
    if (!conns.exists(number)) begin
      conns[number] = new;
      conns[number].number = number;
    end
    return conns[number];
  endfunction

  function automatic void add_filler(Conn c, int bytes);
    for (int i = 0; i < bytes; i++)
      c.stream.push_back(8'hee);
  endfunction

  function automatic Pdu add_pdu(Conn c, logic [7:0] ptype, int plen, int pdo, int pay_len, bit [1:0] mode);
    Pdu p = new;
    p.offset = c.stream.size();
    p.image = new[plen];
    foreach (p.image[i]) begin
      p.image[i] = 8'($urandom);
      c.stream.push_back(p.image[i]);
    end
    p.first_word = p.offset / 64;
    p.last_word = (p.offset + plen - 1) / 64;
    p.mode = (mode == 2'd1 && ptype == TYPE_TERM) ? 2'd2 : mode;
    p.reason = (mode == 2'd0) ? 4'(1 + $urandom % 11) : 4'd0;
    p.rec = '0;
    p.rec.conn = 8'(c.number);
    p.rec.epoch = conn_epoch[c.number];
    p.rec.ptype = ptype;
    p.rec.last_pdu = 1'($urandom);
    p.rec.cid = 16'($urandom);
    p.rec.ttag = 10'($urandom);
    p.rec.datao = $urandom;
    p.rec.start_lane = 6'(p.offset % 64);
    p.rec.pdo = 8'(pdo);
    p.rec.pay_len = 16'(pay_len);
    p.rec.words = 9'(p.last_word - p.first_word + 1);
    p.rec.expect_decision = 1'b1;
    p.rec.ddgst_ok = 1'b1;
    c.pdus.push_back(p);
    return p;
  endfunction

  // Every word of the connection from its next word, in segments of the given length.
  function automatic void queue_segment(Conn c, int words, int cut);
    int stop;
    stop = (c.stream.size() + 63) / 64;
    for (int i = 0; i < words && c.next_word < stop; i++) begin
      Beat b = new;
      b.conn = c;
      b.word = c.next_word;
      b.cut = (i == words - 1) ? cut : 64;
      beats.push_back(b);
      if (b.cut == 64)
        c.next_word++;
    end
  endfunction

  function automatic int words_left(Conn c);
    return (c.stream.size() + 63) / 64 - c.next_word;
  endfunction

  // EXPECTED OUTPUT
  function automatic bit [95:0] descriptor(Pdu p, bit abort);
    bit capsule;
    capsule = p.rec.ptype == TYPE_CAPSULE;
    return {6'd0, p.rec.epoch, abort, capsule ? 1'b0 : p.rec.last_pdu, p.rec.pay_len,
            capsule ? 32'd0 : p.rec.datao, capsule ? 10'd0 : p.rec.ttag, p.rec.cid,
            1'b0, capsule, p.rec.conn};
  endfunction

  function automatic bit [63:0] event_of(Pdu p, bit [3:0] kind, bit [3:0] reason);
    bit ids;
    bit h2c;
    h2c = p.rec.ptype == TYPE_H2CDATA;
    ids = h2c || p.rec.ptype == TYPE_CAPSULE || p.rec.ptype == TYPE_TERM;
    return {kind, reason, p.rec.conn, p.rec.epoch, p.rec.ptype, ids ? p.rec.cid : 16'd0, h2c ? p.rec.ttag : 10'd0, 10'd0};
  endfunction

  // Events are kept in release order, so a late one goes in its place. An event may leave only
  // after every beat of the releases before it, while later beats need not wait for it.
  function automatic void expect_event(Pdu p, bit [3:0] kind, bit [3:0] reason);
    Event e = new;
    int at;
    e.pdu = p;
    e.data = event_of(p, kind, reason);
    e.killed = kind == EVT_DROP && reason == RSN_FENCED && p.mode == 2'd1;
    at = ev_q.size();
    while (at > 0 && ev_q[at - 1].pdu.order > p.order)
      at--;
    ev_q.insert(at, e);
    if (kind == EVT_TERM)
      released_expected++;
    else
      dropped_expected++;
  endfunction

  function automatic void expect_output(Pdu p);
    bit capsule;
    bit data;
    capsule = p.rec.ptype == TYPE_CAPSULE;
    data = (capsule || p.rec.ptype == TYPE_H2CDATA) && p.rec.pay_len != 0;
    if (p.mode == 2'd0)
      expect_event(p, EVT_DROP, p.reason);
    if (p.mode == 2'd2)
      expect_event(p, EVT_TERM, 4'd0);
    if (p.mode != 2'd1)
      return;
    // A release whose epoch moved on before it reached staging never starts, nor one taken while an
    // advance of its connection is registered, which the tracker leaves to staging.
    if (p.rec.epoch != conn_epoch[p.rec.conn] || (fence_seen && fence_seen_conn == int'(p.rec.conn))) begin
      expect_event(p, EVT_DROP, RSN_FENCED);
      return;
    end
    released_expected++;
    if (capsule) begin
      for (int h = 0; h < 2; h++) begin
        Item it = new;
        it.pdu = p;
        it.last = h == 1;
        it.last_of_pdu = (h == 1) && !data;
        for (int i = 0; i < 32; i++)
          it.cdata[8 * i +: 8] = p.image[8 + 32 * h + i];
        cap_q.push_back(it);
      end
    end
    if (data) begin
      int beats_needed;
      int from;
      int length;
      from = int'(p.rec.pdo);
      length = int'(p.rec.pay_len);
      beats_needed = (length + 63) / 64;
      for (int j = 0; j < beats_needed; j++) begin
        Item it = new;
        it.pdu = p;
        it.data = '0;
        it.keep = '0;
        for (int i = 0; i < 64; i++) begin
          int at;
          at = 64 * j + i;
          if (at < length) begin
            it.data[8 * i +: 8] = p.image[from + at];
            it.keep[i] = 1'b1;
          end
        end
        it.last = j == beats_needed - 1;
        it.last_of_pdu = it.last;
        it.desc = descriptor(p, 1'b0);
        east_q.push_back(it);
      end
    end
  endfunction

  // A cut while the ports are held. A release that has offered a beat keeps the beat on offer,
  // then an abort beat if that was not its last, and a capsule whose SQE has begun completes it
  // and loses its data. A release that has offered nothing is dropped as fenced.
  function automatic void apply_cut(int conn, logic [3:0] old_epoch);
    Item kept_east[$];
    Item kept_cap[$];
    Pdu  seen[$];
    Pdu  started[$];
    Pdu  killed[$];
    for (int n = 0; n < cap_q.size(); n++) begin
      Item it = cap_q[n];
      bit hit;
      bit sqe_out;
      hit = it.pdu.rec.conn == 8'(conn) && it.pdu.rec.epoch == old_epoch;
      sqe_out = it.pdu.cap_taken > 0 || (n == 0 && cap_valid) || (n == 1 && cap_valid && cap_q[0].pdu == it.pdu);
      if (!hit || sqe_out) begin
        kept_cap.push_back(it);
        if (hit)
          started.push_back(it.pdu);
      end else if (it.last) begin
        killed.push_back(it.pdu);
      end
    end
    for (int n = 0; n < east_q.size(); n++) begin
      Item it = east_q[n];
      bit hit;
      bit offered;
      bit begun;
      bit gone;
      hit = it.pdu.rec.conn == 8'(conn) && it.pdu.rec.epoch == old_epoch;
      offered = n == 0 && dma_valid;
      begun = 1'b0;
      foreach (started[s])
        begun = begun | (started[s] == it.pdu);
      gone = 1'b0;
      foreach (killed[k])
        gone = gone | (killed[k] == it.pdu);
      if (!hit || offered) begin
        kept_east.push_back(it);
        if (hit && !it.last) begin
          Item ab = new;
          ab.pdu = it.pdu;
          ab.abort = 1'b1;
          ab.last = 1'b1;
          ab.last_of_pdu = 1'b1;
          ab.data = '0;
          ab.keep = '0;
          ab.desc = descriptor(it.pdu, 1'b1);
          kept_east.push_back(ab);
          seen.push_back(it.pdu);
        end
      end else begin
        bit done;
        done = 1'b0;
        foreach (seen[s])
          done = done | (seen[s] == it.pdu);
        if (!done && it.pdu.east_taken > 0) begin
          Item ab = new;
          ab.pdu = it.pdu;
          ab.abort = 1'b1;
          ab.last = 1'b1;
          ab.last_of_pdu = 1'b1;
          ab.data = '0;
          ab.keep = '0;
          ab.desc = descriptor(it.pdu, 1'b1);
          kept_east.push_back(ab);
          seen.push_back(it.pdu);
        end else if (!done && !begun && !gone && it.pdu.east_taken == 0 && it.last) begin
          killed.push_back(it.pdu);
        end
      end
    end
    east_q = kept_east;
    cap_q = kept_cap;
    foreach (killed[k]) begin
      released_expected--;
      expect_event(killed[k], EVT_DROP, RSN_FENCED);
    end
  endfunction

  // WRITER
  Pdu   now_done[$];

  function automatic void drive_writer();
    Beat b;
    Pdu  targets[$];
    int  need;
    int  bank_of[$];
    int  lb;
    wr_valid = 1'b0;
    wr_target = '0;
    pg_take = '0;
    pg_link_valid = '0;
    pg_link_from = '0;
    wr_data = '0;
    now_done.delete();
    if (beats.size() == 0)
      return;
    b = beats[0];
    foreach (b.conn.pdus[n]) begin
      Pdu p = b.conn.pdus[n];
      if (p.first_word <= b.word && b.word <= p.last_word && p.offset < 64 * b.word + b.cut)
        targets.push_back(p);
    end
    need = 0;
    lb = last_bank;
    foreach (targets[t]) begin
      int k;
      int bank;
      k = b.word - targets[t].first_word;
      if (targets[t].place_page.exists(k)) begin
        bank = (targets[t].start_bank + k) % 4;
      end else begin
        bank = (k == 0) ? (lb + 1) % 4 : (targets[t].start_bank + k) % 4;
        if (k == 0 || bank == 0)
          need++;
      end
      lb = bank;
      bank_of.push_back(bank);
    end
    if (!wr_ready || need > (pg_avail[1] ? 2 : pg_avail[0] ? 1 : 0))
      return;
    void'(beats.pop_front());
    wr_valid = 1'b1;
    for (int i = 0; i < 64; i++) begin
      int at;
      at = 64 * b.word + i;
      if (i < b.cut && at < b.conn.stream.size())
        wr_data[8 * i +: 8] = b.conn.stream[at];
      else
        wr_data[8 * i +: 8] = 8'($urandom);
    end
    need = 0;
    foreach (targets[t]) begin
      Pdu p = targets[t];
      int k;
      k = b.word - p.first_word;
      if (!p.place_page.exists(k)) begin
        if (k == 0) begin
          p.start_bank = bank_of[t];
          p.rec.start_bank = 2'(bank_of[t]);
        end
        if (k == 0 || bank_of[t] == 0) begin
          pg_take[need] = 1'b1;
          if (k != 0) begin
            pg_link_valid[need] = 1'b1;
            pg_link_from[need] = 8'(p.cur_page);
          end
          p.cur_page = pg_page[need];
          p.pages.push_back(p.cur_page);
          owner[p.cur_page] = p;
          if (k == 0)
            p.rec.first_page = pg_page[need];
          need++;
        end
        p.place_page[k] = p.cur_page;
      end
      last_bank = bank_of[t];
      wr_target[t].valid = 1'b1;
      wr_target[t].page = 8'(p.place_page[k]);
      wr_target[t].bank = 2'(bank_of[t]);
      if (!p.complete && p.offset + p.image.size() - 1 < 64 * b.word + b.cut) begin
        p.complete = 1'b1;
        p.rec.last_page = 8'(p.cur_page);
        now_done.push_back(p);
      end
    end
  endfunction

  // RELEASER
  function automatic void drive_releaser();
    if (!rls_hold && presented == null && completed.size() != 0 && completed[0].written)
      presented = completed.pop_front();
    rls_valid = presented != null;
    rls_mode = presented != null ? presented.mode : 2'd0;
    rls_reason = presented != null ? presented.reason : 4'd0;
    rls_pdu = presented != null ? presented.rec : '0;
  endfunction

  // PORT READY
  function automatic void drive_ready();
    case (ready_mode)
      0: begin
        dma_ready = 1'b1;
        cap_ready = 1'b1;
      end
      1: begin
        dma_ready = ($urandom % 100) < ready_percent;
        cap_ready = ($urandom % 100) < ready_percent;
      end
      3: begin
        dma_ready = 1'b0;
        cap_ready = 1'b1;
      end
      default: begin
        dma_ready = 1'b0;
        cap_ready = 1'b0;
      end
    endcase
    ev_pdu_ready = ready_mode == 0 || ($urandom % 100) < ready_percent;
  endfunction

  // SAMPLE BEFORE THE EDGE
  function automatic void sample();
    // Requests taken in a write-slot cycle and the cycle after it share the next write slot.
    if (wr_valid && wr_ready && dut.write_slot)
      slot_first_bank = wr_target[0].bank;
    else if (wr_valid && wr_ready && slot_first_bank == int'(wr_target[0].bank))
      same_bank_slots++;
    if (!dut.write_slot)
      slot_first_bank = -1;
    if (wr_valid && wr_ready) begin
      Request r = new;
      r.number = request_count++;
      r.data = wr_data;
      for (int t = 0; t < 2; t++) begin
        if (wr_target[t].valid) begin
          r.place.push_back(4 * int'(wr_target[t].page) + int'(wr_target[t].bank));
          latest_writer[4 * int'(wr_target[t].page) + int'(wr_target[t].bank)] = r.number;
        end
      end
      requests.push_back(r);
      accepted_writes++;
      if (wr_target[1].valid)
        two_target_writes++;
      if (first_write_cycle < 0)
        first_write_cycle = cycle;
      last_write_cycle = cycle;
      foreach (now_done[n]) begin
        now_done[n].after = wr_seq_after;
        completed.push_back(now_done[n]);
      end
    end
    check_landing();
    foreach (completed[n]) begin
      bit [5:0] gap;
      gap = wr_seq_done - 6'(completed[n].after);
      if (!gap[5])
        completed[n].written = 1'b1;
    end
    if (rls_valid && rls_ready) begin
      if (fence_seen && fence_seen_conn == int'(rls_pdu.conn))
        handover_marks++;
      presented.order = release_count++;
      handed_count++;
      expect_output(presented);
      presented = null;
    end
    if (rls_done)
      done_count++;
    if (dma_valid && dma_ready)
      check_east();
    if (cap_valid && cap_ready)
      check_cap();
    if (ev_pdu_valid && ev_pdu_ready)
      check_event();
    released_seen += cnt_released;
    dropped_seen += cnt_dropped;
    if (dma_valid && !(rel_active && rel_conn == dma_desc[7:0] && rel_epoch == dma_desc[89:86]))
      fail("release state does not show the beat on offer");
  endfunction

  function automatic void check_east();
    Item it;
    east_beats++;
    if (first_east_cycle < 0)
      first_east_cycle = cycle;
    last_east_cycle = cycle;
    if (east_q.size() == 0) begin
      fail("unexpected east beat");
      return;
    end
    it = east_q.pop_front();
    if (it.pdu.order < last_order_taken)
      fail($sformatf("east beat out of release order: %0d after %0d", it.pdu.order, last_order_taken));
    last_order_taken = it.pdu.order;
    it.pdu.east_taken++;
    east_checked++;
    if (it.abort)
      aborts_checked++;
    if (dma_keep !== it.keep)
      fail($sformatf("east keep %h, expected %h (pdu %0d)", dma_keep, it.keep, it.pdu.order));
    if (dma_data !== it.data)
      fail($sformatf("east data differs (pdu %0d lane %0d pdo %0d length %0d)", it.pdu.order, it.pdu.rec.start_lane, it.pdu.rec.pdo, it.pdu.rec.pay_len));
    if (dma_last !== it.last)
      fail("east last differs");
    if (dma_desc !== it.desc)
      fail($sformatf("east descriptor %h, expected %h", dma_desc, it.desc));
  endfunction

  function automatic void check_event();
    Event e;
    if (ev_q.size() == 0) begin
      fail($sformatf("unexpected event %h", ev_pdu_data));
      return;
    end
    e = ev_q.pop_front();
    if ((east_q.size() != 0 && east_q[0].pdu.order < e.pdu.order) || (cap_q.size() != 0 && cap_q[0].pdu.order < e.pdu.order))
      fail($sformatf("event of pdu %0d before the last beat of an earlier release", e.pdu.order));
    events_checked++;
    if (e.killed)
      fenced_checked++;
    if (ev_pdu_data !== e.data)
      fail($sformatf("event %h, expected %h (pdu %0d)", ev_pdu_data, e.data, e.pdu.order));
  endfunction

  function automatic void check_cap();
    Item it;
    if (cap_q.size() == 0) begin
      fail("unexpected capsule beat");
      return;
    end
    it = cap_q.pop_front();
    if (it.pdu.order < last_order_taken)
      fail("capsule beat out of release order");
    last_order_taken = it.pdu.order;
    it.pdu.cap_taken++;
    cap_checked++;
    if (cap_data !== it.cdata)
      fail($sformatf("capsule data differs (pdu %0d lane %0d)", it.pdu.order, it.pdu.rec.start_lane));
    if (cap_last !== it.last)
      fail("capsule last differs");
    if (cap_conn !== it.pdu.rec.conn)
      fail("capsule connection differs");
  endfunction

  // CYCLE LOOP
  always @(posedge clk) begin
    fence_seen <= td_flag;
    fence_seen_conn <= int'(td_flag_conn);
  end

  always @(negedge clk) begin
    if (!rst) begin
      cycle++;
      drive_writer();
      drive_releaser();
      drive_ready();
      #0.2;
      sample();
    end
  end

  // HELPERS
  // Tasks change the model just after an edge, so the negedge loop always sees settled values.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((beats.size() != 0 || completed.size() != 0 || presented != null || east_q.size() != 0 ||
            cap_q.size() != 0 || ev_q.size() != 0 || done_count != handed_count || rel_active) && cycle - start < limit)
      step();
    if (cycle - start >= limit)
      fail($sformatf("not idle after %0d cycles: beats %0d completed %0d east %0d cap %0d events %0d done %0d of %0d",
                     limit, beats.size(), completed.size(), east_q.size(), cap_q.size(), ev_q.size(), done_count,
                     handed_count));
    repeat (2)
      step();
    if (released_seen != released_expected || dropped_seen != dropped_expected)
      fail($sformatf("counts released %0d dropped %0d, expected %0d and %0d", released_seen, dropped_seen,
                     released_expected, dropped_expected));
  endtask

  function automatic void rate_reset();
    accepted_writes = 0;
    first_write_cycle = -1;
    east_beats = 0;
    first_east_cycle = -1;
  endfunction

  function automatic void rate_check(string name, real least, bit east);
    real write_rate;
    real east_rate;
    write_rate = real'(accepted_writes) / real'(last_write_cycle - first_write_cycle + 1);
    east_rate = real'(east_beats) / real'(last_east_cycle - first_east_cycle + 1);
    $display("%s: %0d writes in %0d cycles (%.3f)", name, accepted_writes, last_write_cycle - first_write_cycle + 1, write_rate);
    if (east)
      $display("%s: %0d east beats in %0d cycles (%.3f)", name, east_beats, last_east_cycle - first_east_cycle + 1, east_rate);
    if (write_rate < least)
      fail($sformatf("%s write rate %.3f below %.3f", name, write_rate, least));
    if (east && east_rate < least)
      fail($sformatf("%s east rate %.3f below %.3f", name, east_rate, least));
  endfunction

  // Back-to-back 128-byte H2C data PDUs: HLEN 24, both digests, 96 data bytes.
  task automatic full_rate(int conn, int lane, int count);
    Conn c;
    c = get_conn(conn);
    add_filler(c, lane);
    for (int i = 0; i < count; i++)
      void'(add_pdu(c, TYPE_H2CDATA, 128, 28, 96, 2'd1));
    c.next_word = 0;
    queue_segment(c, words_left(c), 64);
    rate_reset();
    wait_idle(2000);
    rate_check($sformatf("128-byte PDUs at lane %0d", lane), 0.95, 1'b1);
  endtask

  // 128-byte PDUs at lane 12 on sixteen connections in turn, in two-word segments, as in the
  // sustained phase with PDUs at lane 12. Every PDU spans three words, and two of every four
  // banks are read twice as often as the others, so the reads must run ahead of the beats.
  task automatic interleaved(int count);
    int list[$];
    for (int n = 40; n < 56; n++)
      list.push_back(n);
    foreach (list[n]) begin
      Conn c;
      c = get_conn(list[n]);
      add_filler(c, 12);
      for (int i = 0; i < count; i++)
        void'(add_pdu(c, TYPE_H2CDATA, 128, 28, 96, 2'd1));
      c.next_word = 0;
    end
    for (int r = 0; r < count + 1; r++)
      foreach (list[n])
        queue_segment(get_conn(list[n]), 2, 64);
    rate_reset();
    wait_idle(4000);
    rate_check("interleaved 128-byte PDUs at lane 12", 0.99, 1'b1);
  endtask

  // Two connections resume long PDUs in turn, and both words of every slot want one bank.
  // With one last-bank register for all writes, a PDU started behind another lands in the
  // bank that the other one needs next, so B's word k and A's word k + 1 share a bank.
  task automatic collisions();
    Conn a;
    Conn b;
    int words;
    a = get_conn(3);
    b = get_conn(4);
    void'(add_pdu(a, TYPE_H2CDATA, 2048, 28, 2016, 2'd1));
    void'(add_pdu(b, TYPE_H2CDATA, 1792, 28, 1760, 2'd1));
    words = (1792 + 63) / 64;
    queue_segment(a, 1, 64);
    step();
    while (beats.size() != 0 || dut.write_slot != 1'b1)
      step();
    rate_reset();
    same_bank_slots = 0;
    for (int i = 0; i < words; i++) begin
      queue_segment(b, 1, 64);
      queue_segment(a, 1, 64);
    end
    while (beats.size() != 0)
      step();
    rate_check("bank collisions", 0.95, 1'b0);
    $display("slots whose two words share a bank: %0d of %0d", same_bank_slots, words);
    if (same_bank_slots != words)
      fail("the collision pattern did not form");
    queue_segment(a, words_left(a), 64);
    wait_idle(3000);
  endtask

  // Mixed PDUs over several connections, short segments that end inside words, and random ready.
  task automatic mixed(int count);
    int made;
    int list[$];
    made = 0;
    for (int n = 10; n < 16; n++)
      list.push_back(n);
    foreach (list[n])
      add_filler(get_conn(list[n]), $urandom % 64);
    while (made < count) begin
      foreach (list[n]) begin
        Conn c;
        int kind;
        int plen;
        int pdo;
        bit [1:0] mode;
        c = get_conn(list[n]);
        kind = $urandom % 20;
        mode = ($urandom % 10 == 0) ? 2'd0 : 2'd1;
        if (kind < 13) begin
          pdo = 24 + 4 * ($urandom % 3);
          plen = 65 + $urandom % 700;
          void'(add_pdu(c, TYPE_H2CDATA, plen, pdo, plen - pdo - 4, mode));
        end else if (kind < 16) begin
          pdo = 72 + 4 * ($urandom % 2);
          plen = pdo + 1 + $urandom % 300;
          void'(add_pdu(c, TYPE_CAPSULE, plen, pdo, plen - pdo, mode));
        end else if (kind < 18) begin
          void'(add_pdu(c, TYPE_CAPSULE, 72, 0, 0, mode));
        end else begin
          plen = 65 + $urandom % 80;
          void'(add_pdu(c, TYPE_TERM, plen, 0, 0, mode));
        end
        made++;
      end
    end
    while (1) begin
      int left;
      left = 0;
      foreach (list[n]) begin
        Conn c;
        int w;
        c = get_conn(list[n]);
        w = words_left(c);
        if (w > 0) begin
          int seg;
          seg = 1 + $urandom % 4;
          if (seg >= w)
            queue_segment(c, w, 64);
          else
            queue_segment(c, seg, ($urandom % 3 == 0) ? 1 + $urandom % 63 : 64);
        end
        left += words_left(c);
      end
      if (left == 0)
        break;
    end
    ready_mode = 1;
    wait_idle(20000);
    ready_mode = 0;
  endtask

  // Teardown cuts while the ports are held low.
  task automatic cut_east();
    Conn c;
    Conn d;
    logic [3:0] old;
    c = get_conn(20);
    d = get_conn(21);
    add_filler(c, 5);
    void'(add_pdu(c, TYPE_H2CDATA, 300, 28, 268, 2'd1));
    void'(add_pdu(c, TYPE_H2CDATA, 200, 28, 168, 2'd1));
    void'(add_pdu(d, TYPE_H2CDATA, 160, 28, 128, 2'd1));
    ready_mode = 2;
    queue_segment(c, words_left(c), 64);
    queue_segment(d, words_left(d), 64);
    while (!dma_valid)
      step();
    ready_mode = 0;
    step();
    ready_mode = 2;
    step();
    repeat (20)
      step();
    if (!dma_valid || dma_desc[7:0] != 8'd20)
      fail("second beat of the cut PDU is not on offer");
    old = conn_epoch[20];
    apply_cut(20, old);
    conn_epoch[20] = old + 4'd1;
    repeat (20)
      step();
    ready_mode = 0;
    wait_idle(2000);
  endtask

  task automatic cut_capsule();
    Conn c;
    logic [3:0] old;
    c = get_conn(22);
    add_filler(c, 40);
    void'(add_pdu(c, TYPE_CAPSULE, 300, 72, 228, 2'd1));
    ready_mode = 2;
    queue_segment(c, words_left(c), 64);
    while (!cap_valid)
      step();
    repeat (10)
      step();
    old = conn_epoch[22];
    apply_cut(22, old);
    conn_epoch[22] = old + 4'd1;
    repeat (20)
      step();
    ready_mode = 0;
    wait_idle(2000);
  endtask

  // A release whose epoch changed before it offered anything is dropped as fenced.
  task automatic cut_before_offer();
    Conn c;
    logic [3:0] old;
    c = get_conn(23);
    void'(add_pdu(c, TYPE_H2CDATA, 400, 28, 368, 2'd1));
    void'(add_pdu(c, TYPE_CAPSULE, 200, 72, 128, 2'd1));
    ready_mode = 2;
    queue_segment(c, words_left(c), 64);
    while (beats.size() != 0 || completed.size() != 0 || presented != null)
      step();
    repeat (30)
      step();
    if (!dma_valid)
      fail("first PDU is not on offer");
    old = conn_epoch[23];
    apply_cut(23, old);
    conn_epoch[23] = old + 4'd1;
    repeat (10)
      step();
    ready_mode = 0;
    wait_idle(2000);
  endtask

  // An epoch advance as the flags make it: the flag for one cycle, and the new epoch from the
  // edge that takes the flag.
  task automatic advance(int conn);
    logic [3:0] old;
    td_flag = 1'b1;
    td_flag_conn = 8'(conn);
    step();
    td_flag = 1'b0;
    old = conn_epoch[conn];
    apply_cut(conn, old);
    conn_epoch[conn] = old + 4'd1;
  endtask

  // A capsule whose data has begun on the east port is cut like H2C data, once after its first
  // data beat was taken and once with that beat still on offer.
  task automatic cut_capsule_data();
    Conn c;
    Conn d;
    Pdu  p;
    Pdu  q;
    c = get_conn(26);
    d = get_conn(27);
    add_filler(c, 9);
    p = add_pdu(c, TYPE_CAPSULE, 400, 72, 328, 2'd1);
    q = add_pdu(d, TYPE_CAPSULE, 400, 76, 324, 2'd1);
    queue_segment(c, words_left(c), 64);
    while (p.east_taken == 0)
      step();
    ready_mode = 2;
    repeat (20)
      step();
    if (!dma_valid || dma_desc[7:0] != 8'd26)
      fail("second data beat of the capsule is not on offer");
    advance(26);
    repeat (20)
      step();
    ready_mode = 0;
    wait_idle(2000);
    ready_mode = 3;
    queue_segment(d, words_left(d), 64);
    while (!dma_valid)
      step();
    repeat (20)
      step();
    if (q.cap_taken != 2 || dma_desc[7:0] != 8'd27)
      fail("first data beat of the capsule is not on offer after its SQE");
    advance(27);
    repeat (20)
      step();
    ready_mode = 0;
    wait_idle(2000);
  endtask

  // Releases of one connection wait in the table behind a held release of another while their
  // connection advances 16 times. Their epoch is then current again, and they must still be
  // dropped as fenced.
  task automatic wrap_in_table();
    Conn c;
    Conn d;
    Pdu  front;
    Pdu  behind[$];
    c = get_conn(24);
    d = get_conn(25);
    front = add_pdu(c, TYPE_H2CDATA, 1056, 28, 1024, 2'd1);
    behind.push_back(add_pdu(d, TYPE_H2CDATA, 160, 28, 128, 2'd1));
    behind.push_back(add_pdu(d, TYPE_CAPSULE, 200, 72, 128, 2'd1));
    behind.push_back(add_pdu(d, TYPE_TERM, 90, 0, 0, 2'd1));
    behind.push_back(add_pdu(d, TYPE_H2CDATA, 130, 28, 98, 2'd1));
    ready_mode = 2;
    queue_segment(c, words_left(c), 64);
    queue_segment(d, words_left(d), 64);
    while (beats.size() != 0 || completed.size() != 0 || presented != null)
      step();
    repeat (30)
      step();
    if (!dma_valid || dma_desc[7:0] != 8'd24)
      fail("the release in front is not on offer");
    for (int k = 0; k < 16; k++) begin
      advance(25);
      repeat (k % 3)
        step();
    end
    if (conn_epoch[25] != behind[0].rec.epoch)
      fail("the epoch did not come back to the releases' value");
    repeat (10)
      step();
    ready_mode = 0;
    wait_idle(3000);
    foreach (behind[n])
      if (behind[n].east_taken != 0 || behind[n].cap_taken != 0)
        fail($sformatf("release %0d of the wrapped connection left a beat", n));
  endtask

  // A completed PDU is held back through 15 advances of its connection and taken by staging in
  // the cycle that staging registers the 16th. Its epoch is current again, and only the mark made
  // as it enters the table can drop it.
  task automatic wrap_at_handover();
    Conn c;
    Pdu  p;
    c = get_conn(28);
    p = add_pdu(c, TYPE_H2CDATA, 160, 28, 128, 2'd1);
    rls_hold = 1'b1;
    queue_segment(c, words_left(c), 64);
    while (beats.size() != 0 || completed.size() == 0 || !completed[0].written)
      step();
    for (int k = 0; k < 15; k++) begin
      advance(28);
      repeat (1 + k % 2)
        step();
    end
    advance(28);
    rls_hold = 1'b0;
    step();
    if (presented != null || handover_marks != 1)
      fail("the held PDU was not taken in the cycle of the advance");
    if (conn_epoch[28] != p.rec.epoch)
      fail("the epoch did not come back to the PDU's value");
    wait_idle(2000);
    if (p.east_taken != 0)
      fail("the PDU taken with the advance left a beat");
  endtask

  // Reset in the middle of mixed traffic, then full-rate traffic from the first cycle after it.
  function automatic void check_known();
    if ($isunknown({wr_ready, wr_seq_after, wr_seq_done, pg_avail, rls_ready, rls_done, rel_active,
                    dma_valid, dma_keep, dma_last, cap_valid, cap_last, ev_pdu_valid, cnt_released, cnt_dropped}))
      fail("a control output is unknown after reset");
  endfunction

  task automatic reset_in_traffic();
    int list[$];
    list = '{30, 31, 32};
    foreach (list[n]) begin
      Conn c;
      c = get_conn(list[n]);
      for (int i = 0; i < 12; i++)
        void'(add_pdu(c, TYPE_H2CDATA, 100 + $urandom % 300, 28, 0, 2'd1));
    end
    foreach (list[n])
      foreach (conns[list[n]].pdus[i])
        conns[list[n]].pdus[i].rec.pay_len = 16'(conns[list[n]].pdus[i].image.size() - 32);
    for (int r = 0; r < 20; r++)
      foreach (list[n])
        queue_segment(get_conn(list[n]), 2, 64);
    ready_mode = 1;
    repeat (120)
      step();
    rst = 1'b1;
    core_ready = 1'b0;
    wr_valid = 1'b0;
    pg_take = '0;
    pg_link_valid = '0;
    rls_valid = 1'b0;
    repeat (4)
      step();
    beats.delete();
    completed.delete();
    presented = null;
    east_q.delete();
    cap_q.delete();
    ev_q.delete();
    released_expected = 0;
    dropped_expected = 0;
    released_seen = 0;
    dropped_seen = 0;
    requests.delete();
    latest_writer.delete();
    now_done.delete();
    request_count = 0;
    landed_count = 0;
    last_bank = 3;
    done_count = 0;
    handed_count = 0;
    last_order_taken = -1;
    ready_mode = 0;
    check_known();
    if (wr_ready || rls_ready)
      fail("a port is ready in reset");
    rst = 1'b0;
    core_ready = 1'b1;
    #0.2;
    check_known();
    full_rate(33, 20, 32);
  endtask

  // Every page must be free again: take them all.
  task automatic drain_pages();
    bit seen[256];
    int got;
    int quiet;
    got = 0;
    quiet = 0;
    while (quiet < 20) begin
      step();
      if (pg_avail[0]) begin
        quiet = 0;
        if (seen[pg_page[0]])
          fail($sformatf("page %0d offered twice", pg_page[0]));
        seen[pg_page[0]] = 1'b1;
        got++;
        force pg_take = 2'b01;
      end else begin
        quiet++;
        force pg_take = 2'b00;
      end
    end
    release pg_take;
    $display("pages free at the end: %0d", got);
    if (got != PAGES)
      fail($sformatf("%0d pages free at the end, expected %0d", got, PAGES));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    conn_epoch = '0;
    for (int c = 0; c < 256; c++)
      conn_epoch[c] = 4'($urandom);
    rst = 1'b1;
    core_ready = 1'b0;
    wr_valid = 1'b0;
    wr_target = '0;
    wr_data = '0;
    pg_take = '0;
    pg_link_valid = '0;
    pg_link_from = '0;
    rls_valid = 1'b0;
    rls_mode = '0;
    rls_reason = '0;
    rls_pdu = '0;
    td_flag = 1'b0;
    td_flag_conn = '0;
    dma_ready = 1'b0;
    cap_ready = 1'b0;
    repeat (5)
      @(posedge clk);
    #0.1;
    check_known();
    rst = 1'b0;
    core_ready = 1'b1;
    repeat (8)
      step();

    full_rate(1, 12, 64);
    full_rate(2, 0, 64);
    interleaved(16);
    collisions();
    mixed(150);
    cut_east();
    cut_capsule();
    cut_before_offer();
    cut_capsule_data();
    wrap_in_table();
    wrap_at_handover();
    reset_in_traffic();
    drain_pages();

    $display("releases %0d, reported %0d, east beats %0d, capsule beats %0d, abort beats %0d, events %0d (%0d fenced), two-target writes %0d, landed words checked %0d",
             release_count, done_count, east_checked, cap_checked, aborts_checked, events_checked, fenced_checked,
             two_target_writes, landed_checked);
    if (aborts_checked != 4)
      fail("the cut tests did not end in exactly four abort beats");
    if (fenced_checked != 6)
      fail("the cut tests did not drop exactly six releases as fenced");
    if (handover_marks != 1)
      fail($sformatf("%0d releases taken with an advance of their connection, expected 1", handover_marks));
    if (errors != 0)
      $display("errors %0d", errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
