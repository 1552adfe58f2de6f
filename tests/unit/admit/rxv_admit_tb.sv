`timescale 1ns/1ps
// Unit test of the admission checker against a reference model of the credit table.
module rxv_admit_tb;
  import rxv_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cccid;
    logic [31:0] expected;
    logic [31:0] remaining;
  } credit_t;

  // A credit word as the macro holds it: the offset and its limit, both without the wrap
  typedef struct packed {
    logic        valid;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cccid;
    logic [32:0] expected;
    logic [32:0] limit;
  } stored_t;

  typedef struct {
    logic        valid;
    logic [7:0]  conn;
    logic [9:0]  ttag;
    logic [15:0] cccid;
    logic [31:0] offset;
    logic [31:0] length;
    logic [3:0]  epoch;
    int          not_before;
    int          taken;
  } r2t_t;

  typedef struct {
    hdr_rec_t header;
    int       not_before;
    int       lag;             // cycles from the west take to the first offer
  } send_t;

  typedef struct {
    decision_t dec;
    int        taken;
  } expect_t;

  // DUT
  logic              clk = 1'b0;
  logic              rst;
  logic              core_ready;
  logic              r2t_valid;
  logic              r2t_ready;
  logic [7:0]        r2t_conn;
  logic [9:0]        r2t_ttag;
  logic [15:0]       r2t_cccid;
  logic [31:0]       r2t_offset;
  logic [31:0]       r2t_length;
  logic [255:0][3:0] conn_epoch;
  logic              hdr_valid;
  logic              hdr_ready;
  hdr_rec_t          hdr;
  logic [1:0]        hdr_r2ts;
  logic              dec_valid;
  decision_t         dec;
  logic [1:0]        r2t_count;
  logic [1:0][1:0]   r2t_number;
  logic [1:0]        ingress_held;
  logic              sw_start;
  logic [7:0]        sw_conn;
  logic [3:0]        sw_epoch;
  logic              td_done;
  logic              sw_done;
  logic              cnt_r2t_overwrite;

  always #0.5 clk = !clk;

  rxv_admit dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .core_ready        (core_ready),
    .r2t_valid         (r2t_valid),
    .r2t_ready         (r2t_ready),
    .r2t_conn          (r2t_conn),
    .r2t_ttag          (r2t_ttag),
    .r2t_cccid         (r2t_cccid),
    .r2t_offset        (r2t_offset),
    .r2t_length        (r2t_length),
    .conn_epoch        (conn_epoch),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr               (hdr),
    .hdr_r2ts          (hdr_r2ts),
    .dec_valid         (dec_valid),
    .dec               (dec),
    .r2t_count         (r2t_count),
    .r2t_number        (r2t_number),
    .ingress_held      (ingress_held),
    .sw_start          (sw_start),
    .sw_conn           (sw_conn),
    .sw_epoch          (sw_epoch),
    .td_done           (td_done),
    .sw_done           (sw_done),
    .cnt_r2t_overwrite (cnt_r2t_overwrite)
  );

  // MODEL STATE
  credit_t   model [1024];
  credit_t   shadow [1024];    // the generator's view, ahead of the model
  conn_cfg_t cfg [256];
  expect_t   expect_q [$];
  send_t     hdr_q [$];
  r2t_t      r2t_q [$];
  r2t_t      r2t_held [$];     // taken and not yet in the model
  int        now;
  int        errors;
  int        decisions;
  int        reason_seen [16];
  int        overwrites_model;
  int        overwrites_dut;
  int        overwrites_checked;
  int        sweep_started;
  int        sweep_cycles;
  int        sweep_count;
  int        latency_min;
  int        latency_max;
  int        hdr_quiet_until [1024];
  int        r2t_quiet_until [1024];
  logic      r2t_race;         // headers and R2Ts on one tag meet at any distance
  int        seed;             // of the random traffic, where +seed gives one
  int        apart;            // cycles between headers and R2Ts on one tag in random traffic
  int        r2t_taken_at [1024];
  int        r2t_then_hdr;     // headers offered up to four cycles after an R2T on their tag
  int        hdr_then_r2t;     // R2Ts taken while a header on their tag was on offer
  int        close_races;
  int        sweep_seen [256];
  int        r2t_seen [256];
  int        held_at_s0;       // headers taken that did not enter S0 at once
  logic      hdr_taken;
  logic      r2t_taken;
  logic      rst_seen;
  logic      swept [1024];     // cleared by the running sweep and not written since
  logic      fence_wait;       // the header on offer at td_done is decided before the sweep
  logic [7:0] fence_conn;
  logic [3:0] fence_epoch;
  int        offer_cycle;      // first cycle of the header on offer
  int        west_cycle;       // cycle in which the west port took the header in the ingress
  logic      ingress_wait;     // the header in the ingress is not yet offered
  int        wait_left;
  logic [1:0] count_seen [2];  // r2t_count one and two cycles before
  int        r2t_takes;        // R2Ts taken since the reset
  logic      number_slot;      // slot of the next R2T taken
  logic [1:0] number_model [2];
  logic [1:0] number_written;

  // REFERENCE DECISION
  function automatic logic [3:0] decide(input hdr_rec_t h, ref credit_t entries [1024]);
    int      hd;
    int      dd;
    int      data_len;
    logic    format;
    credit_t e;
    hd = h.flags[0] ? 4 : 0;
    dd = h.flags[1] ? 4 : 0;
    data_len = int'(h.plen) - int'(h.pdo) - dd;
    if (!h.hdgst_ok) begin
      return RSN_HDGST;
    end
    if (h.ptype != TYPE_TERM && h.ptype != TYPE_CAPSULE && h.ptype != TYPE_H2CDATA) begin
      return RSN_TYPE;
    end
    format = int'(h.hlen) == (h.ptype == TYPE_CAPSULE ? 72 : 24) && (h.ptype == TYPE_TERM || h.flags[0] == h.cfg.hdgst_en);
    if (h.ptype == TYPE_CAPSULE) begin
      if (h.pdo == 0) begin
        format = format && !h.flags[1] && int'(h.plen) == int'(h.hlen) + hd;
      end else begin
        format = format && h.flags[1] == h.cfg.ddgst_en && int'(h.pdo) >= int'(h.hlen) + hd && int'(h.pdo) <= int'(h.plen) - dd;
      end
    end else if (h.ptype == TYPE_H2CDATA) begin
      format = format && h.flags[1] == h.cfg.ddgst_en && int'(h.pdo) >= int'(h.hlen) + hd && int'(h.pdo) <= int'(h.plen) - dd;
      format = format && !h.ttag[10] && int'(h.datal) == data_len && h.datal != 0;
    end else begin
      format = format && h.flags == 0 && h.plen <= 152;
    end
    if (!format) begin
      return RSN_FORMAT;
    end
    if (h.ptype == TYPE_CAPSULE) begin
      return (h.pdo == 0 || data_len <= int'(h.cfg.icd_limit)) ? RSN_PASS : RSN_LENGTH;
    end
    if (h.ptype == TYPE_TERM) begin
      return RSN_PASS;
    end
    e = entries[h.ttag[9:0]];
    if (!e.valid || e.conn != h.conn) begin
      return RSN_TAG;
    end
    if (e.epoch != h.epoch) begin
      return RSN_EPOCH;
    end
    if (e.cccid != h.cid) begin
      return RSN_CCCID;
    end
    if (e.expected != h.datao) begin
      return RSN_OFFSET;
    end
    if (32'(h.datal) > e.remaining || 32'(h.datal) > 32'(h.cfg.maxh2c)) begin
      return RSN_LENGTH;
    end
    e.expected = e.expected + 32'(h.datal);
    e.remaining = e.remaining - 32'(h.datal);
    e.valid = e.remaining != 0;
    entries[h.ttag[9:0]] = e;
    return RSN_PASS;
  endfunction

  function automatic credit_t fresh(input r2t_t r);
    credit_t e;
    e.valid = r.length != 0;
    e.conn = r.conn;
    e.epoch = r.epoch;
    e.cccid = r.cccid;
    e.expected = r.offset;
    e.remaining = r.length;
    return e;
  endfunction

  function automatic void sweep(ref credit_t entries [1024], input logic [7:0] conn, input logic [3:0] epoch);
    for (int t = 0; t < 1024; t++) begin
      if (entries[t].valid && entries[t].conn == conn && entries[t].epoch != epoch) begin
        entries[t].valid = 1'b0;
      end
    end
  endfunction

  // HEADER BUILDERS
  function automatic hdr_rec_t data_hdr(int conn, int ttag, int cccid, longint datao, int datal);
    hdr_rec_t h;
    int       hd;
    int       dd;
    h = '0;
    hd = cfg[conn].hdgst_en ? 4 : 0;
    dd = cfg[conn].ddgst_en ? 4 : 0;
    h.conn = 8'(conn);
    h.epoch = conn_epoch[conn];
    h.ptype = TYPE_H2CDATA;
    h.flags = {6'd0, cfg[conn].ddgst_en, cfg[conn].hdgst_en};
    h.hlen = 8'd24;
    h.pdo = 8'(24 + hd);
    h.plen = 18'(24 + hd + datal + dd);
    h.cid = 16'(cccid);
    h.ttag = 11'(ttag);
    h.datao = 32'(datao);
    h.datal = 18'(datal);
    h.hdgst_ok = 1'b1;
    h.cfg = cfg[conn];
    return h;
  endfunction

  function automatic hdr_rec_t capsule_hdr(int conn, int cid, int icd);
    hdr_rec_t h;
    int       hd;
    int       dd;
    h = '0;
    hd = cfg[conn].hdgst_en ? 4 : 0;
    dd = cfg[conn].ddgst_en ? 4 : 0;
    h.conn = 8'(conn);
    h.epoch = conn_epoch[conn];
    h.ptype = TYPE_CAPSULE;
    h.hlen = 8'd72;
    h.cid = 16'(cid);
    h.hdgst_ok = 1'b1;
    h.cfg = cfg[conn];
    if (icd == 0) begin
      h.flags = {7'd0, cfg[conn].hdgst_en};
      h.plen = 18'(72 + hd);
    end else begin
      h.flags = {6'd0, cfg[conn].ddgst_en, cfg[conn].hdgst_en};
      h.pdo = 8'(72 + hd);
      h.plen = 18'(72 + hd + icd + dd);
    end
    return h;
  endfunction

  function automatic hdr_rec_t term_hdr(int conn, int fes, int plen);
    hdr_rec_t h;
    h = '0;
    h.conn = 8'(conn);
    h.epoch = conn_epoch[conn];
    h.ptype = TYPE_TERM;
    h.hlen = 8'd24;
    h.plen = 18'(plen);
    h.cid = 16'(fes);
    h.hdgst_ok = 1'b1;
    h.cfg = cfg[conn];
    return h;
  endfunction

  // STIMULUS QUEUES
  task automatic put_hdr(hdr_rec_t h, int not_before = 0, int lag = 2);
    send_t s;
    logic [3:0] ignored;
    s.header = h;
    s.not_before = not_before;
    s.lag = lag;
    hdr_q.push_back(s);
    ignored = decide(h, shadow);
    if (h.ptype == TYPE_H2CDATA) begin
      r2t_quiet_until[h.ttag[9:0]] = now + apart;
    end
  endtask

  task automatic put_r2t(int conn, int ttag, int cccid, longint offset, longint length, int not_before = 0);
    r2t_t r;
    r.valid = 1'b1;
    r.conn = 8'(conn);
    r.ttag = 10'(ttag);
    r.cccid = 16'(cccid);
    r.offset = 32'(offset);
    r.length = 32'(length);
    r.epoch = conn_epoch[conn];
    r.not_before = not_before;
    r2t_q.push_back(r);
    shadow[ttag] = fresh(r);
    hdr_quiet_until[ttag] = now + apart;
  endtask

  // DRIVERS
  // The header in the ingress is the one item that it holds. It stands for a header whose last
  // byte the west port took two cycles before its first offer, so it carries r2t_count of that
  // cycle, and an R2T taken in that cycle or later is behind it. In the block no header reaches
  // this port that soon. Two cycles is the longest lag that needs no item ahead of the offer,
  // because the admission first looks at ingress_held in the second cycle after the take. A
  // header with a longer lag waits unseen in the ingress, which reports it on ingress_held.
  always @(negedge clk) begin
    if (rst) begin
      hdr_valid = 1'b0;
      ingress_wait = 1'b0;
    end else if (ingress_wait) begin
      wait_left--;
      if (wait_left == 0) begin
        ingress_wait = 1'b0;
        hdr_valid = 1'b1;
        offer_cycle = now + 1;
      end
    end else if (!hdr_valid || hdr_taken) begin
      hdr_valid = 1'b0;
      if (hdr_q.size() != 0 && hdr_q[0].not_before <= now + 1) begin
        hdr = hdr_q[0].header;
        hdr_r2ts = count_seen[1];
        west_cycle = now - 1;
        if (hdr.ptype == TYPE_H2CDATA && r2t_taken_at[hdr.ttag[9:0]] >= now - 3) begin
          r2t_then_hdr++;
        end
        wait_left = hdr_q[0].lag - 2;
        ingress_wait = wait_left > 0;
        hdr_valid = !ingress_wait;
        offer_cycle = now + 1;
        void'(hdr_q.pop_front());
      end
    end
    count_seen[1] = count_seen[0];
    count_seen[0] = rst ? 2'd0 : r2t_count;
  end

  for (genvar s = 0; s < 2; s++) begin : g_held
    assign ingress_held[s] = (hdr_valid || ingress_wait) && hdr_r2ts == r2t_number[s];
  end

  always @(negedge clk) begin
    if (!r2t_valid || r2t_taken) begin
      r2t_valid = 1'b0;
      if (r2t_q.size() != 0 && r2t_q[0].not_before <= now + 1) begin
        r2t_conn = r2t_q[0].conn;
        r2t_ttag = r2t_q[0].ttag;
        r2t_cccid = r2t_q[0].cccid;
        r2t_offset = r2t_q[0].offset;
        r2t_length = r2t_q[0].length;
        r2t_valid = 1'b1;
        void'(r2t_q.pop_front());
      end
    end
  end

  // MONITOR AND MODEL
  // An R2T is ordered by the cycle of its handshake (sailor-rxv interface, Checks). A header whose
  // last byte the west port took in that cycle or earlier is decided against the old entry, and a
  // later one against the entry that the R2T wrote. With the usual lag, an R2T taken in cycle p
  // therefore takes effect after every header offered up to cycle p + 2 and before every later one.
  always @(posedge clk) begin
    now = now + 1;
    hdr_taken = hdr_valid && hdr_ready;
    r2t_taken = r2t_valid && r2t_ready;
    if (rst) begin
      if (rst_seen && (hdr_ready !== 1'b0 || r2t_ready !== 1'b0 || dec_valid !== 1'b0 || core_ready !== 1'b0)) begin
        fail("ready, valid or core_ready high in reset");
      end
      rst_seen = 1'b1;
      expect_q.delete();
      r2t_held.delete();
      r2t_takes = 0;
      number_slot = 1'b0;
      number_written = 2'b00;
      fence_wait = 1'b0;
    end else begin
      rst_seen = 1'b0;
      if ($isunknown({core_ready, hdr_ready, r2t_ready, dec_valid, sw_done, cnt_r2t_overwrite})) begin
        fail("control output unknown");
      end
      if (!core_ready && (hdr_ready || r2t_ready)) begin
        fail("ready before the walk ended");
      end

      // R2T count and slot numbers
      if (r2t_count !== 2'(r2t_takes)) begin
        fail($sformatf("r2t_count %0d after %0d R2Ts", r2t_count, r2t_takes));
      end
      for (int s = 0; s < 2; s++) begin
        if (number_written[s] && r2t_number[s] !== number_model[s]) begin
          fail($sformatf("r2t_number[%0d] is %0d, the count at its take was %0d", s, r2t_number[s], number_model[s]));
        end
      end
      if (r2t_taken) begin
        number_model[number_slot] = 2'(r2t_takes);
        number_written[number_slot] = 1'b1;
        number_slot = !number_slot;
        r2t_takes++;
      end

      if (hdr_taken && !dut.hdr_go) begin
        held_at_s0++;
      end
      if (hdr_taken) begin
        expect_t e;
        e.dec.conn = hdr.conn;
        e.dec.reason = decide(hdr, model);
        e.taken = now;
        expect_q.push_back(e);
      end

      // The sweep acts after every header taken or on offer when the ingress reports td_done.
      if (sw_start) begin
        fence_conn = sw_conn;
        fence_epoch = sw_epoch;
        sweep_started = now;
      end
      if (td_done && hdr_valid && !hdr_taken) begin
        fence_wait = 1'b1;
      end else if (td_done || (fence_wait && hdr_taken)) begin
        fence_wait = 1'b0;
        for (int t = 0; t < 1024; t++) begin
          swept[t] = model[t].valid && model[t].conn == fence_conn && model[t].epoch != fence_epoch;
        end
        sweep(model, fence_conn, fence_epoch);
        // An R2T still in flight lands before the sweep reaches it, and one of the old epoch is
        // then cleared as well.
        foreach (r2t_held[k]) begin
          swept[r2t_held[k].ttag] = r2t_held[k].conn == fence_conn && r2t_held[k].epoch != fence_epoch;
          if (swept[r2t_held[k].ttag]) begin
            r2t_held[k].length = 32'd0;
          end
        end
      end

      if (r2t_taken) begin
        r2t_t r;
        swept[r2t_ttag] = 1'b0;
        r.valid = 1'b1;
        r.conn = r2t_conn;
        r.ttag = r2t_ttag;
        r.cccid = r2t_cccid;
        r.offset = r2t_offset;
        r.length = r2t_length;
        r.epoch = conn_epoch[r2t_conn];
        r.taken = now;
        r2t_held.push_back(r);
        r2t_taken_at[r2t_ttag] = now;
        if (hdr_valid && hdr.ptype == TYPE_H2CDATA && hdr.ttag[9:0] == r2t_ttag) begin
          hdr_then_r2t++;
        end
      end

      while (r2t_held.size() != 0 && now >= r2t_held[0].taken + 2
             && !((ingress_wait || (hdr_valid && !hdr_taken)) && west_cycle <= r2t_held[0].taken)) begin
        if (model[r2t_held[0].ttag].valid) begin
          overwrites_model++;
        end
        model[r2t_held[0].ttag] = fresh(r2t_held[0]);
        void'(r2t_held.pop_front());
      end

      // The clears must be in the macros when the sweep reports done.
      if (sw_done) begin
        sweep_cycles = now - sweep_started;
        sweep_count++;
        for (int t = 0; t < 1024; t++) begin
          if (swept[t] && macro_word(t)[94]) begin
            fail($sformatf("clear of tag %0d not written at sw_done", t));
          end
        end
      end
      if (cnt_r2t_overwrite) begin
        overwrites_dut++;
      end

      if (dec_valid) begin
        if (expect_q.size() == 0) begin
          fail("decision without a header");
        end else begin
          expect_t e;
          e = expect_q.pop_front();
          decisions++;
          reason_seen[dec.reason]++;
          if (dec != e.dec) begin
            $error("decision %0d: conn %0d reason %0d, model conn %0d reason %0d", decisions, dec.conn, dec.reason, e.dec.conn, e.dec.reason);
            errors++;
          end
          if (now - e.taken < latency_min) begin
            latency_min = now - e.taken;
          end
          if (now - e.taken > latency_max) begin
            latency_max = now - e.taken;
          end
        end
      end
    end
  end

  // Sweep steps and R2Ts that pass S2 of lane 1 on one address within three cycles
  always @(posedge clk) begin
    if (!rst && dut.gen_lane[1].u_lane.s2_valid) begin
      if (dut.gen_lane[1].u_lane.s2_op == 2'd2) begin
        sweep_seen[dut.gen_lane[1].u_lane.s2_addr] = now;
        if (r2t_seen[dut.gen_lane[1].u_lane.s2_addr] > now - 4) begin
          close_races++;
        end
      end
      if (dut.gen_lane[1].u_lane.s2_op == 2'd1) begin
        r2t_seen[dut.gen_lane[1].u_lane.s2_addr] = now;
        if (sweep_seen[dut.gen_lane[1].u_lane.s2_addr] > now - 4) begin
          close_races++;
        end
      end
    end
  end

  // Admissions and CCCID drops since the mark, for the cases on R2T order
  int order_passes;
  int order_drops;
  int offset_a_b [2];

  task automatic order_mark();
    order_passes = reason_seen[RSN_PASS];
    order_drops = reason_seen[RSN_CCCID];
  endtask

  task automatic order_check(string label, int passes, int drops);
    int got_passes;
    int got_drops;
    got_passes = reason_seen[RSN_PASS] - order_passes;
    got_drops = reason_seen[RSN_CCCID] - order_drops;
    $display("%s: %0d admitted, %0d dropped for CCCID", label, got_passes, got_drops);
    if (got_passes != passes || got_drops != drops) begin
      fail($sformatf("%s: expected %0d admitted and %0d dropped for CCCID", label, passes, drops));
    end
  endtask

  task automatic fail(string what);
    $error("%s at cycle %0d", what, now);
    errors++;
  endtask

  // HELPERS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic quiet();
    int limit;
    limit = now + 5000;
    while ((hdr_q.size() != 0 || r2t_q.size() != 0 || hdr_valid || ingress_wait || r2t_valid || expect_q.size() != 0
            || r2t_held.size() != 0 || dut.r2t_full != 2'b00 || dut.lane_idle != 4'hF) && now < limit) begin
      @(posedge clk);
    end
    if (now >= limit) begin
      fail("never went quiet");
    end
    cycles(2);
    shadow = model;
  endtask

  function automatic logic [127:0] macro_word(int ttag);
    case (ttag % 4)
      0: return dut.u_credit0.u_macro.mem[ttag / 4];
      1: return dut.u_credit1.u_macro.mem[ttag / 4];
      2: return dut.u_credit2.u_macro.mem[ttag / 4];
      default: return dut.u_credit3.u_macro.mem[ttag / 4];
    endcase
  endfunction

  // Every word must hold its padding at zero, and a valid entry must match in every field.
  task automatic check_table(string when);
    logic [127:0] word;
    stored_t      entry;
    logic [32:0]  left;
    int           bad;
    bad = 0;
    for (int t = 0; t < 1024; t++) begin
      word = macro_word(t);
      entry = word[94:0];
      left = entry.limit - entry.expected;
      if ($isunknown(word) || word[127:95] != '0 || entry.valid != model[t].valid
          || (model[t].valid && (entry.conn != model[t].conn || entry.epoch != model[t].epoch
                                 || entry.cccid != model[t].cccid || entry.expected[31:0] != model[t].expected
                                 || entry.expected > entry.limit || left != {1'b0, model[t].remaining}))) begin
        if (bad < 5) begin
          $error("%s: tag %0d holds %h, model %h", when, t, word, model[t]);
        end
        bad++;
      end
    end
    errors += bad;
    $display("table check %s: %0d of 1024 entries differ", when, bad);
  endtask

  task automatic reset(int length);
    @(negedge clk);
    rst = 1'b1;
    hdr_q.delete();
    r2t_q.delete();
    cycles(length);
    overwrites_model = 0;
    overwrites_dut = 0;
    for (int t = 0; t < 1024; t++) begin
      model[t] = '0;
      shadow[t] = '0;
      hdr_quiet_until[t] = 0;
      r2t_quiet_until[t] = 0;
      r2t_taken_at[t] = -100;
    end
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic walk_check();
    int start;
    start = now;
    while (!core_ready && now < start + 1000) begin
      @(posedge clk);
    end
    $display("reset walk: core_ready %0d cycles after reset", now - start);
    if (now - start < 256 || now - start > 270) begin
      fail("reset walk length");
    end
    for (int t = 0; t < 1024; t++) begin
      if (macro_word(t) !== '0) begin
        fail($sformatf("tag %0d not cleared by the walk", t));
      end
    end
    check_table("after the reset walk");
  endtask

  // The ingress reports td_done a few cycles after the sweep starts, once it has passed the teardown.
  task automatic teardown(int conn, int fence_delay = 4);
    @(negedge clk);
    conn_epoch[conn] = conn_epoch[conn] + 4'd1;
    cycles(2);
    @(negedge clk);
    sw_start = 1'b1;
    sw_conn = 8'(conn);
    sw_epoch = conn_epoch[conn];
    sweep(shadow, 8'(conn), conn_epoch[conn]);
    @(negedge clk);
    sw_start = 1'b0;
    if (fence_delay > 0) begin
      fork
        begin
          cycles(fence_delay - 1);
          fence();
        end
      join_none
    end
  endtask

  task automatic fence();
    @(negedge clk);
    td_done = 1'b1;
    @(negedge clk);
    td_done = 1'b0;
  endtask

  task automatic wait_sweep(int bound, string what);
    int start;
    start = sweep_count;
    while (sweep_count == start && now < sweep_started + 5000) begin
      @(posedge clk);
    end
    $display("%s: sweep took %0d cycles", what, sweep_cycles);
    if (sweep_count == start || sweep_cycles > bound) begin
      fail({what, ": sweep too slow"});
    end
  endtask

  task automatic check_overwrites();
    if (overwrites_dut != overwrites_model) begin
      $error("R2T overwrites: %0d counted, model %0d", overwrites_dut, overwrites_model);
      errors++;
    end
    overwrites_checked += overwrites_dut;
    overwrites_model = 0;
    overwrites_dut = 0;
  endtask

  // RANDOM TRAFFIC
  // Tags in use by headers get no R2T for 60 cycles and the other way round, so the order of the
  // two on one tag is checked only by the directed cases. With +r2t_race they meet in any cycle,
  // and a header that the model decides against the entry before a queued R2T is then dropped.
  // The sweep's connection stays out of the traffic.
  task automatic random_traffic(int length, int hdr_percent, int r2t_percent, int tag_span, int lane_only,
                                int avoid_conn);
    int end_cycle;
    int ttag;
    int conn;
    int pick;
    credit_t e;
    end_cycle = now + length;
    while (now < end_cycle) begin
      @(posedge clk);
      #0.1;
      if (hdr_q.size() < 2 && $urandom_range(99) < hdr_percent) begin
        for (int tries = 0; tries < 8; tries++) begin
          ttag = $urandom_range(tag_span - 1);
          if (lane_only >= 0) begin
            ttag = ttag * 4 + lane_only;
          end
          e = shadow[ttag];
          if (now > hdr_quiet_until[ttag] && e.valid && e.conn != avoid_conn) begin
            break;
          end
        end
        pick = $urandom_range(99);
        if (pick < 8) begin
          put_hdr(capsule_hdr($urandom_range(3), $urandom, $urandom_range(5000)));
        end else if (pick < 12) begin
          put_hdr(term_hdr(4, $urandom, 24 + $urandom_range(140)));
        end else if (now > hdr_quiet_until[ttag] && e.valid && e.conn != avoid_conn) begin
          conn = e.conn;
          if (pick < 85) begin
            put_hdr(data_hdr(conn, ttag, e.cccid, e.expected, 1 + $urandom_range(e.remaining > 600 ? 599 : e.remaining - 1)));
          end else if (pick < 88) begin
            put_hdr(data_hdr(conn, ttag, e.cccid + 1, e.expected, 16));
          end else if (pick < 91) begin
            put_hdr(data_hdr(conn, ttag, e.cccid, e.expected + 8, 16));
          end else if (pick < 94) begin
            put_hdr(data_hdr(conn, ttag, e.cccid, e.expected, int'(e.remaining) + 1));
          end else if (pick < 97) begin
            put_hdr(data_hdr((conn + 1) % 8 == avoid_conn ? (conn + 2) % 8 : (conn + 1) % 8, ttag, e.cccid, e.expected, 16));
          end else begin
            hdr_rec_t h;
            h = data_hdr(conn, ttag, e.cccid, e.expected, 16);
            h.epoch = h.epoch + 4'd1;
            put_hdr(h);
          end
        end
      end
      if (r2t_q.size() < 2 && $urandom_range(99) < r2t_percent) begin
        ttag = $urandom_range(tag_span - 1);
        if (lane_only >= 0) begin
          ttag = ttag * 4 + lane_only;
        end
        conn = $urandom_range(7);
        if (now > r2t_quiet_until[ttag] && conn != avoid_conn && !(shadow[ttag].valid && shadow[ttag].conn == avoid_conn)) begin
          put_r2t(conn, ttag, $urandom, $urandom_range(1000) * 64, $urandom_range(9) == 0 ? 0 : 512 + $urandom_range(20000));
        end
      end
    end
  endtask

  // TESTS
  task automatic test_reasons();
    hdr_rec_t h;
    int       base;
    $display("test: every check and reason");
    put_r2t(1, 40, 16'h0A0A, 0, 4096);
    put_r2t(1, 41, 16'h0B0B, 128, 256);
    put_r2t(2, 42, 16'h0C0C, 0, 100000);
    quiet();

    // a lone header, to measure the uncontended latency
    latency_min = 1000;
    latency_max = 0;
    put_hdr(data_hdr(1, 40, 16'h0A0A, 0, 512));
    quiet();
    if (latency_min != 3 || latency_max != 3) begin
      fail("uncontended decision not three cycles after the header");
    end

    // passes
    put_hdr(capsule_hdr(1, 7, 0));
    put_hdr(capsule_hdr(1, 8, 4096));
    put_hdr(term_hdr(4, 3, 152));
    put_hdr(data_hdr(1, 41, 16'h0B0B, 128, 100));

    // HDGST before everything else
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.hdgst_ok = 1'b0;
    h.ptype = 8'h05;
    put_hdr(h);

    // TYPE
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.ptype = 8'h05;
    put_hdr(h);
    h.ptype = 8'h00;
    put_hdr(h);

    // FORMAT in each of its forms
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.hlen = 8'd28;
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.flags[0] = !h.flags[0];
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.flags[1] = !h.flags[1];
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.pdo = h.pdo - 8'd1;
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.ttag[10] = 1'b1;
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.datal = h.datal + 18'd1;
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.pdo = 8'(h.plen);
    put_hdr(h);
    h = data_hdr(1, 40, 16'h0A0A, 512, 0);
    put_hdr(h);
    h = capsule_hdr(1, 9, 0);
    h.plen = h.plen + 18'd4;
    put_hdr(h);
    h = capsule_hdr(1, 9, 0);
    h.flags[1] = 1'b1;
    put_hdr(h);
    h = capsule_hdr(1, 9, 100);
    h.pdo = 8'd70;
    put_hdr(h);
    h = capsule_hdr(1, 9, 100);
    h.hlen = 8'd24;
    put_hdr(h);
    h = term_hdr(4, 1, 24);
    h.flags = 8'h04;
    put_hdr(h);
    h = term_hdr(4, 1, 153);
    put_hdr(h);
    h = term_hdr(5, 1, 24);
    put_hdr(h);

    // TAG: invalid entry, other connection
    put_hdr(data_hdr(1, 43, 16'h0A0A, 0, 64));
    put_hdr(data_hdr(2, 40, 16'h0A0A, 512, 64));

    // EPOCH
    h = data_hdr(1, 40, 16'h0A0A, 512, 64);
    h.epoch = h.epoch + 4'd3;
    put_hdr(h);

    // CCCID
    put_hdr(data_hdr(1, 40, 16'h0A0B, 512, 64));

    // OFFSET
    put_hdr(data_hdr(1, 40, 16'h0A0A, 576, 64));

    // LENGTH: remaining, MAXH2CDATA, in-capsule limit
    put_hdr(data_hdr(1, 41, 16'h0B0B, 228, 157));
    put_hdr(data_hdr(2, 42, 16'h0C0C, 0, int'(cfg[2].maxh2c) + 4));
    put_hdr(capsule_hdr(1, 10, int'(cfg[1].icd_limit) + 1));

    // the checks keep their order when several fail
    put_hdr(data_hdr(1, 40, 16'h0A0B, 999, 9999));

    // exhausting an entry makes it invalid
    put_hdr(data_hdr(1, 41, 16'h0B0B, 228, 156));
    put_hdr(data_hdr(1, 41, 16'h0B0B, 384, 1));
    quiet();

    for (int r = 0; r <= 8; r++) begin
      if (reason_seen[r] == 0) begin
        $error("reason %0d never given", r);
        errors++;
      end
    end
  endtask

  task automatic test_same_tag();
    $display("test: back-to-back PDUs on one tag");
    put_r2t(3, 100, 16'h1111, 4096, 640);
    put_r2t(3, 101, 16'h2222, 0, 1024);
    quiet();
    for (int k = 0; k < 10; k++) begin
      put_hdr(data_hdr(3, 100, 16'h1111, 4096 + 64 * k, 64));
    end
    put_hdr(data_hdr(3, 100, 16'h1111, 4096 + 640, 64));
    for (int k = 0; k < 4; k++) begin
      put_hdr(data_hdr(3, 101, 16'h2222, 128 * k, 128));
      put_hdr(data_hdr(3, 101, 16'h2222, 128 * k + 64, 64));
    end
    quiet();
  endtask

  // Offsets wrap at 2^32 while the credit left does not, back to back and after a read.
  task automatic test_wrap();
    longint base;
    $display("test: credit across the 4 GiB offset");
    base = 64'h1_0000_0000 - 640;
    put_r2t(3, 102, 16'h3333, base, 1280);
    put_r2t(3, 106, 16'h4444, 64'hFFFF_FFC0, 64'hFFFF_FFFF);
    quiet();
    for (int k = 0; k < 9; k++) begin
      put_hdr(data_hdr(3, 102, 16'h3333, (base + 128 * k) % 64'h1_0000_0000, 128));
    end
    put_hdr(data_hdr(3, 102, 16'h3333, (base + 1152) % 64'h1_0000_0000, 129));
    put_hdr(data_hdr(3, 102, 16'h3333, (base + 1152) % 64'h1_0000_0000, 128));
    put_hdr(data_hdr(3, 102, 16'h3333, (base + 1280) % 64'h1_0000_0000, 1));
    quiet();
    put_hdr(data_hdr(3, 106, 16'h4444, 64'hFFFF_FFC0, 64));
    put_hdr(data_hdr(3, 102, 16'h3333, 0, 64));
    put_hdr(data_hdr(3, 106, 16'h4444, 0, 8192));
    put_hdr(data_hdr(3, 106, 16'h4444, 8192, 8192));
    quiet();
    check_table("after the wrap");
  endtask

  task automatic test_alternating();
    int a;
    int b;
    int c;
    $display("test: alternating tags at the shortest spacing");
    for (int pass = 0; pass < 2; pass++) begin
      // first in one lane, then across lanes
      a = 200;
      b = pass == 0 ? 204 : 205;
      c = pass == 0 ? 208 : 206;
      put_r2t(3, a, 16'h0A00, 0, 100000);
      put_r2t(3, b, 16'h0B00, 0, 100000);
      put_r2t(3, c, 16'h0C00, 0, 100000);
      quiet();
      put_hdr(data_hdr(3, a, 16'h0A00, 0, 100));
      put_hdr(data_hdr(3, b, 16'h0B00, 0, 100));
      put_hdr(data_hdr(3, a, 16'h0A00, 100, 100));
      put_hdr(data_hdr(3, b, 16'h0B00, 100, 100));
      put_hdr(data_hdr(3, c, 16'h0C00, 0, 100));
      put_hdr(data_hdr(3, a, 16'h0A00, 200, 100));
      put_hdr(data_hdr(3, a, 16'h0A00, 300, 100));
      put_hdr(data_hdr(3, c, 16'h0C00, 100, 100));
      put_hdr(data_hdr(3, b, 16'h0B00, 200, 100));
      put_hdr(data_hdr(3, c, 16'h0C00, 200, 100));
      put_hdr(data_hdr(3, a, 16'h0A00, 400, 100));
      quiet();
    end
  endtask

  task automatic test_same_cycle();
    int start;
    int held;
    $display("test: header and R2T on one tag");
    put_r2t(6, 300, 16'h0011, 0, 1000);
    quiet();

    // both in one cycle: the header is decided against the old entry
    put_hdr(data_hdr(6, 300, 16'h0011, 0, 100), now + 3);
    put_r2t(6, 300, 16'h0022, 500, 300, now + 3);
    quiet();
    put_hdr(data_hdr(6, 300, 16'h0022, 500, 100));
    quiet();

    put_hdr(data_hdr(6, 300, 16'h0033, 700, 100), now + 3);
    put_r2t(6, 300, 16'h0033, 700, 300, now + 3);
    quiet();
    put_hdr(data_hdr(6, 300, 16'h0033, 700, 100));
    quiet();

    // A header offered up to two cycles after the R2T's take was taken at the west port with or
    // before it, so it sees the old entry. A later one sees the new entry.
    for (int lead = 0; lead <= 4; lead++) begin
      put_r2t(6, 300, 16'h0100 + 16'(lead), 0, 1000);
      quiet();
      order_mark();
      start = now;
      put_r2t(6, 300, 16'h0200 + 16'(lead), 0, 500, start + 3);
      put_hdr(data_hdr(6, 300, 16'h0100 + 16'(lead), 0, 50), start + 3 + lead);
      quiet();
      order_check($sformatf("header offered %0d cycles after the R2T", lead), lead <= 2 ? 1 : 0, lead <= 2 ? 0 : 1);
    end

    // The same with six cycles from the west take to the offer, so that only ingress_held shows
    // the header while the R2T waits
    for (int lead = 0; lead <= 4; lead++) begin
      put_r2t(6, 300, 16'h0110 + 16'(lead), 0, 1000);
      quiet();
      order_mark();
      start = now;
      put_r2t(6, 300, 16'h0210 + 16'(lead), 0, 500, start + 3);
      put_hdr(data_hdr(6, 300, 16'h0110 + 16'(lead), 0, 50), start + 3 + lead, 6);
      quiet();
      order_check($sformatf("header held in the ingress, offered %0d cycles after the R2T", lead + 4),
                  lead <= 2 ? 1 : 0, lead <= 2 ? 0 : 1);
    end

    // The last header ahead of the R2T and the first one behind it, back to back
    put_r2t(6, 300, 16'h0105, 0, 1000);
    quiet();
    order_mark();
    start = now;
    put_r2t(6, 300, 16'h0205, 0, 500, start + 3);
    put_hdr(data_hdr(6, 300, 16'h0105, 0, 50), start + 5);
    put_hdr(data_hdr(6, 300, 16'h0205, 0, 50), start + 6);
    quiet();
    order_check("headers offered two and three cycles after the R2T", 2, 0);

    // A new R2T brings the entry back in line with the model if the order was missed.
    put_r2t(6, 300, 16'h0106, 0, 1000);
    quiet();

    // An R2T on another tag of lane 0, taken a cycle earlier, takes S0 in the header's first
    // cycle, so the header waits in the queue while its own tag's R2T could go.
    order_mark();
    held = held_at_s0;
    start = now;
    put_r2t(6, 304, 16'h0304, 0, 1000, start + 3);
    put_r2t(6, 300, 16'h0207, 0, 500, start + 4);
    put_hdr(data_hdr(6, 300, 16'h0106, 0, 50), start + 6);
    quiet();
    if (held_at_s0 == held) begin
      fail("the header was not held out of S0");
    end
    order_check("header two cycles after its R2T, held by the R2T before", 1, 0);

    // R2Ts on tags of lanes 0 and 2, a cycle apart. A header ahead of the first keeps it waiting
    // until a header on the second tag, behind both, reaches S0. The first R2T goes then, and the
    // header must still wait for the second.
    if (r2t_race) begin
      put_r2t(6, 300, 16'h0108, 0, 1000);
      put_r2t(6, 302, 16'h0108, 0, 1000);
      quiet();
      order_mark();
      start = now;
      put_r2t(6, 300, 16'h0208, 0, 500, start + 3);
      put_r2t(6, 302, 16'h0308, 0, 500, start + 4);
      put_hdr(data_hdr(6, 300, 16'h0108, 0, 50), start + 5);
      put_hdr(data_hdr(6, 302, 16'h0308, 0, 50), start + 7);
      quiet();
      order_check("header behind two R2Ts, the first in another lane", 2, 0);
      put_r2t(6, 302, 16'h0109, 0, 1000);
      quiet();
    end
  endtask

  // Headers alternate between two tags of lane 1, so each reads the macro and the queue fills.
  // The header of tag 313 on its old entry follows, and the R2T on that tag is driven in a cycle
  // in which the header waits at the port, so the header must be decided first. With next_new
  // set, one header of tag 301 and then one on the new entry of tag 313 follow it at once.
  task automatic r2t_at_port(string label, int round, logic next_new);
    logic on_offer;
    int   taken;
    int   new_offer;
    put_r2t(6, 313, 16'h0313 + 16'(round), 0, 1000);
    quiet();
    order_mark();
    for (int k = 0; k < 8; k++) begin
      put_hdr(data_hdr(6, k % 2 == 0 ? 301 : 305, k % 2 == 0 ? 16'h0301 : 16'h0305, offset_a_b[k % 2], 64));
      offset_a_b[k % 2] += 64;
    end
    put_hdr(data_hdr(6, 313, 16'h0313 + 16'(round), 0, 64));
    if (next_new) begin
      put_hdr(data_hdr(6, 301, 16'h0301, offset_a_b[0], 64));
      offset_a_b[0] += 64;
      put_hdr(data_hdr(6, 313, 16'h0413 + 16'(round), 0, 64));
    end
    for (int k = 0; k < 2; k++) begin
      put_hdr(data_hdr(6, k % 2 == 0 ? 301 : 305, k % 2 == 0 ? 16'h0301 : 16'h0305, offset_a_b[k % 2], 64));
      offset_a_b[k % 2] += 64;
    end
    @(negedge clk);
    #0.1;
    while (!(hdr_valid && !hdr_ready && hdr.ttag == 11'd313) && hdr_q.size() != 0) begin
      @(negedge clk);
      #0.1;
    end
    r2t_conn = 8'd6;
    r2t_ttag = 10'd313;
    r2t_cccid = 16'h0413 + 16'(round);
    r2t_offset = 32'd0;
    r2t_length = 32'd500;
    r2t_valid = 1'b1;
    @(posedge clk);
    #0.1;
    on_offer = r2t_taken && hdr_valid && !hdr_taken && hdr.ttag == 11'd313;
    taken = now;
    new_offer = 0;
    while (next_new && new_offer == 0 && hdr_q.size() != 0) begin
      @(negedge clk);
      #0.1;
      if (hdr_valid && hdr.ttag == 11'd313 && hdr.cid != 16'h0313 + 16'(round)) begin
        new_offer = offer_cycle;
      end
    end
    quiet();
    if (!on_offer) begin
      fail({label, ": the R2T was not taken while the header waited at the port"});
    end
    if (next_new && new_offer <= taken + 2) begin
      fail({label, ": the header on the new entry was offered with the R2T"});
    end
    order_check(label, next_new ? 13 : 11, 0);
    put_r2t(6, 313, 16'h0513 + 16'(round), 0, 1000);
    quiet();
  endtask

  task automatic test_r2t_behind_port();
    $display("test: R2T taken while a header waits at the port");
    put_r2t(6, 301, 16'h0301, 0, 100000);
    put_r2t(6, 305, 16'h0305, 0, 100000);
    offset_a_b = '{0, 0};
    r2t_at_port("header of the R2T's tag at the port", 0, 1'b0);
    order_mark();
    put_hdr(data_hdr(6, 313, 16'h0513, 0, 64));
    quiet();
    order_check("later header on the new entry", 1, 0);
    r2t_at_port("header at the port, then one on the new entry", 1, 1'b1);
  endtask

  // A header offered two cycles after the R2T's take can be kept out of S0 by the sweep and then
  // waits in the queue, where the R2T must not pass it. Both cycle phases are tried.
  task automatic test_r2t_behind_sweep();
    int start;
    int held;
    int held_before;
    $display("test: R2T behind a header held by the sweep");
    for (int k = 0; k < 4; k++) begin
      put_r2t(6, 402 + 4 * k, 16'h0500 + 16'(k), 0, 1000);
    end
    quiet();
    teardown(11);
    cycles(12);
    held = 0;
    for (int k = 0; k < 4; k++) begin
      while (now % 2 != k % 2) begin
        @(posedge clk);
      end
      order_mark();
      held_before = held_at_s0;
      start = now;
      put_r2t(6, 402 + 4 * k, 16'h0600 + 16'(k), 0, 500, start + 3);
      put_hdr(data_hdr(6, 402 + 4 * k, 16'h0500 + 16'(k), 0, 50), start + 5);
      cycles(20);
      if (dut.sweep_phase != dut.SWEEP_RUN) begin
        fail("the sweep was not running");
      end
      held += held_at_s0 != held_before;
      order_check($sformatf("header offered two cycles after the R2T beside the sweep, phase %0d", k % 2), 1, 0);
    end
    $display("headers held at S0 by the sweep: %0d of 4", held);
    if (held == 0) begin
      fail("the sweep held no header out of S0");
    end
    wait_sweep(700, "sweep beside the order cases");
    quiet();
  endtask

  task automatic test_sweep_race();
    $display("test: sweep racing R2Ts of another connection");
    for (int a = 0; a < 256; a++) begin
      sweep_seen[a] = -100;
      r2t_seen[a] = -100;
    end
    for (int k = 0; k < 128; k++) begin
      put_r2t(7, 4 * k + 1, 16'h7000 + 16'(k), 0, 4096);
    end
    put_r2t(7, 900, 16'h7777, 0, 4096);
    put_r2t(7, 902, 16'h7778, 0, 4096);
    put_r2t(6, 903, 16'h6666, 0, 4096);
    quiet();
    teardown(7, 1);
    cycles(2);
    // R2Ts of connection 2 on the swept tags, landing around the sweep's own position. Three
    // addresses for every two R2Ts keeps pace with the sweep, as the R2Ts share lane 1 with it.
    for (int k = 0; k < 40; k++) begin
      put_r2t(2, 4 * (3 + 3 * k / 2) + 1, 16'h2000 + 16'(k), 64 * k, 2048);
    end
    put_r2t(7, 902, 16'h7999, 0, 1024);
    wait_sweep(600, "idle sweep");
    quiet();
    $display("sweep steps and R2Ts on one address within three cycles: %0d", close_races);
    if (close_races < 3) begin
      fail("the R2Ts did not race the sweep");
    end
    check_table("after the racing sweep");
    for (int k = 0; k < 40; k++) begin
      put_hdr(data_hdr(2, 4 * (3 + 3 * k / 2) + 1, 16'h2000 + 16'(k), 64 * k, 512));
    end
    put_hdr(data_hdr(7, 5, 16'h7002, 0, 64));
    put_hdr(data_hdr(7, 902, 16'h7999, 0, 64));
    quiet();
  endtask

  // Headers of the torn-down connection that reach admission before td_done are decided against
  // the credit as it stood before the teardown, also when they wait in the queue or at the port.
  task automatic test_sweep_fence();
    longint offset [1024];
    int     tags [3];
    int     start;
    int     waited;
    int     queued_at_fence;
    int     offered_at_fence;
    $display("test: headers ahead of the teardown keep their credit");
    tags = '{1, 5, 13};
    for (int round = 0; round < 4; round++) begin
      foreach (tags[i]) begin
        put_r2t(9, tags[i], 16'h0900 + 16'(tags[i]), 0, 1000000);
        offset[tags[i]] = 0;
      end
      put_r2t(2, 9, 16'h0209, 0, 1000000);
      offset[9] = 0;
      quiet();

      // rounds 0 and 1 alternate three tags of lane 1, so every header reads and the queue fills,
      // and end on the first address that the sweep clears; rounds 2 and 3 send one tag back to
      // back, which needs no read
      for (int k = 0; k < 14; k++) begin
        int ttag;
        ttag = round < 2 && k % 2 == 0 ? tags[1 + k / 2 % 2] : 1;
        put_hdr(data_hdr(9, ttag, 16'h0900 + 16'(ttag), offset[ttag], 64));
        offset[ttag] += 64;
      end
      cycles(2 + round);
      teardown(9, 0);

      // The ingress reports td_done once the last old header has left it. Rounds 0 and 1 wait for
      // a full queue with the last header held at the port.
      waited = 0;
      @(negedge clk);
      #0.1;
      while ((hdr_q.size() != 0 || (round < 2 && !(hdr_valid && !hdr_ready))) && waited < 100) begin
        @(negedge clk);
        #0.1;
        waited++;
      end
      queued_at_fence = dut.queue_count;
      offered_at_fence = hdr_valid;
      td_done = 1'b1;
      @(negedge clk);
      td_done = 1'b0;
      $display("round %0d: %0d headers queued and %0d on offer at td_done", round, queued_at_fence, offered_at_fence);
      if (round < 2 && queued_at_fence + offered_at_fence != 3) begin
        fail($sformatf("round %0d: only %0d headers waiting at td_done", round, queued_at_fence + offered_at_fence));
      end

      // headers of another connection on lane 1 keep it busy while the sweep runs
      for (int k = 0; k < 30; k++) begin
        put_hdr(data_hdr(2, 9, 16'h0209, offset[9], 32));
        offset[9] += 32;
      end
      wait_sweep(700, $sformatf("fenced sweep, round %0d", round));
      quiet();
      check_table($sformatf("after the fenced sweep, round %0d", round));

      // the cleared entries now refuse the connection's new epoch
      start = reason_seen[RSN_TAG];
      put_hdr(data_hdr(9, 1, 16'h0901, offset[1], 64));
      quiet();
      if (reason_seen[RSN_TAG] != start + 1) begin
        fail("swept entry still admits");
      end
    end
  endtask

  // An R2T of the old epoch that is still in the R2T buffer when the sweep is started must not
  // land behind the sweep's step on its address, or it would admit the old epoch once it wraps.
  task automatic test_sweep_r2t();
    int         start;
    logic [3:0] old_epoch;
    hdr_rec_t   h;
    $display("test: R2T buffered across the epoch advance");
    quiet();
    old_epoch = conn_epoch[1];
    put_r2t(1, 1, 16'h0111, 0, 4096);
    while (dut.r2t_full == 2'b00) begin
      @(negedge clk);
    end

    // The epoch advances after the R2T has sampled it, and the sweep and td_done follow at once.
    @(negedge clk);
    conn_epoch[1] = conn_epoch[1] + 4'd1;
    sw_start = 1'b1;
    sw_conn = 8'd1;
    sw_epoch = conn_epoch[1];
    td_done = 1'b1;
    sweep(shadow, 8'd1, conn_epoch[1]);
    @(negedge clk);
    sw_start = 1'b0;
    td_done = 1'b0;
    if (dut.r2t_full == 2'b00) begin
      fail("R2T left the buffer before the sweep started");
    end
    wait_sweep(700, "sweep behind a buffered R2T");
    quiet();
    check_table("after the sweep behind a buffered R2T");

    // a PDU carrying the old epoch, as after 16 teardowns, finds no credit
    start = reason_seen[RSN_TAG];
    h = data_hdr(1, 1, 16'h0111, 0, 64);
    h.epoch = old_epoch;
    put_hdr(h);
    quiet();
    if (reason_seen[RSN_TAG] != start + 1) begin
      fail("R2T of the old epoch survived the sweep");
    end
  endtask

  task automatic test_sweep_load();
    $display("test: sweep under full header load");
    // lane 0: addresses 0 to 199 and from 250 belong to connection 5, the rest to connection 3 and stay busy
    for (int k = 0; k < 256; k++) begin
      put_r2t(k < 200 || k >= 250 ? 5 : 3, 4 * k, 16'h5000 + 16'(k), 0, 1000000);
      if (r2t_q.size() > 8) begin
        quiet();
      end
    end
    quiet();
    fork
      random_traffic(1400, 100, 0, 256, 0, 5);
      begin
        cycles(100);
        teardown(5);
        wait_sweep(1100, "loaded sweep");
      end
    join
    quiet();
    check_table("after the loaded sweep");
  endtask

  task automatic test_coherence();
    $display("test: random traffic on a few tags of one lane");
    for (int k = 0; k < 6; k++) begin
      put_r2t(k % 2, 4 * k + 2, 16'h3300 + 16'(k), 0, 100000000);
    end
    quiet();
    random_traffic(3000, 100, 0, 6, 2, 99);
    quiet();
    check_table("after the one-lane traffic");
  endtask

  task automatic test_mixed();
    $display("test: random headers and R2Ts");
    random_traffic(4000, 70, 30, 1024, -1, 99);
    quiet();
    check_table("after mixed traffic");

    // few tags, so that headers and R2Ts on one tag meet often
    if (r2t_race) begin
      r2t_then_hdr = 0;
      hdr_then_r2t = 0;
      random_traffic(4000, 90, 40, 12, -1, 99);
      quiet();
      check_table("after mixed traffic on 12 tags");
      $display("headers offered up to four cycles after an R2T on their tag: %0d", r2t_then_hdr);
      $display("R2Ts taken while a header on their tag was on offer: %0d", hdr_then_r2t);
      if (r2t_then_hdr < 20 || hdr_then_r2t < 20) begin
        fail("headers and R2Ts on one tag met too rarely");
      end
    end
  endtask

  task automatic test_reset_mid_traffic();
    int waited;
    $display("test: core reset in mid-traffic");
    fork
      random_traffic(300, 80, 40, 64, -1, 99);
    join_none
    cycles(200);
    disable fork;
    reset(3);
    // an R2T offered in the first cycle after the reset waits for the walk
    r2t_q.delete();
    put_r2t(1, 77, 16'h0777, 0, 2048);
    waited = now;
    walk_check();
    while (!r2t_taken && now < waited + 1000) begin
      @(posedge clk);
    end
    if (!r2t_taken || !core_ready) begin
      fail("R2T after reset not taken once the walk ended");
    end
    quiet();
    put_hdr(data_hdr(1, 77, 16'h0777, 0, 2048));
    quiet();
  endtask

  initial begin
    now = 0;
    errors = 0;
    overwrites_checked = 0;
    held_at_s0 = 0;
    rst = 1'b1;
    rst_seen = 1'b0;
    close_races = 0;
    hdr_valid = 1'b0;
    r2t_valid = 1'b0;
    sw_start = 1'b0;
    td_done = 1'b0;
    fence_wait = 1'b0;
    hdr_taken = 1'b0;
    r2t_taken = 1'b0;
    conn_epoch = '0;
    for (int c = 0; c < 256; c++) begin
      cfg[c].icd_limit = 16'd4096;
      cfg[c].maxh2c = 16'd8192;
      cfg[c].hdgst_en = c % 3 == 1;
      cfg[c].ddgst_en = c % 2 == 1;
      conn_epoch[c] = 4'(c);
    end
    cfg[4].hdgst_en = 1'b0;
    cfg[5].hdgst_en = 1'b1;
    count_seen = '{2'd0, 2'd0};
    hdr_r2ts = 2'd0;
    r2t_takes = 0;
    number_slot = 1'b0;
    number_written = 2'b00;
    r2t_then_hdr = 0;
    hdr_then_r2t = 0;
    ingress_wait = 1'b0;
    r2t_race = $test$plusargs("r2t_race");
    apart = r2t_race ? 0 : 60;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset(4);
    walk_check();
    test_reasons();
    test_same_tag();
    test_wrap();
    test_alternating();
    test_same_cycle();
    test_r2t_behind_port();
    check_overwrites();
    test_sweep_race();
    test_sweep_fence();
    test_sweep_r2t();
    test_r2t_behind_sweep();
    // An R2T that passes S2 before the sweep step of its address counts an overwrite, so the
    // count in the race depends on the order while the table does not.
    overwrites_model = 0;
    overwrites_dut = 0;
    test_coherence();
    test_mixed();
    test_sweep_load();
    check_overwrites();
    test_reset_mid_traffic();
    check_table("at the end");
    check_overwrites();
    $display("decisions %0d, R2T overwrites %0d, reasons 0-8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", decisions,
             overwrites_checked, reason_seen[0], reason_seen[1], reason_seen[2], reason_seen[3], reason_seen[4],
             reason_seen[5], reason_seen[6], reason_seen[7], reason_seen[8]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
