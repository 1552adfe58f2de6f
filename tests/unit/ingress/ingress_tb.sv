// Unit testbench of the ingress: PDU streams of several connections checked against a model.
`timescale 1ns / 1ps

module ingress_tb;
  import rxv_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_ready = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic              tcp_valid = 1'b0;
  logic              tcp_ready;
  logic [511:0]      tcp_data = '0;
  logic [63:0]       tcp_keep = '0;
  logic [7:0]        tcp_conn = '0;
  logic              tcp_sos = 1'b0;
  logic              tcp_eos = 1'b0;
  logic [255:0]      conn_enable = '0;
  logic [255:0]      conn_valid = '0;
  logic [255:0][3:0] conn_epoch = '0;
  logic              cmd_valid = 1'b0;
  logic              cmd_ready;
  logic [1:0]        cmd_kind = '0;
  logic [7:0]        cmd_conn = '0;
  conn_cfg_t         cmd_cfg = '0;
  logic              td_valid = 1'b0;
  logic              td_ready;
  logic [7:0]        td_conn = '0;
  logic              td_done;
  logic              hdr_valid;
  logic              hdr_ready = 1'b1;
  hdr_rec_t          hdr;
  logic [1:0]        hdr_r2ts;
  logic [1:0]        r2t_count = '0;
  logic [1:0][1:0]   r2t_number = {2'd3, 2'd2};
  logic [1:0]        r2t_held;
  logic              wr_valid;
  logic              wr_ready = 1'b1;
  logic [511:0]      wr_data;
  wr_target_t [1:0]  wr_target;
  logic [3:0]        pg_avail = '0;
  logic [3:0][7:0]   pg_page = '0;
  logic [1:0]        pg_take;
  logic [1:0]        pg_link_valid;
  logic [1:0][7:0]   pg_link_from;
  logic              pg_wait_helps = 1'b0;
  logic              cpl_valid;
  logic              cpl_ready = 1'b1;
  cpl_rec_t          cpl;
  logic              ev_fault_valid;
  logic              ev_fault_ready = 1'b1;
  logic [63:0]       ev_fault_data;
  logic              cnt_discarded;

  rxv_ingress u_ingress (.*, .scan_en(1'b0));

  // TEST SELECTION
  string test_name;
  int    seed;
  int    errors = 0;
  int    ready_pct = 100;      // chance of each downstream ready in a cycle
  int    idle_pct = 0;         // chance of a west idle cycle between beats
  bit    cpl_hold = 1'b0;      // completion records are not taken

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // CRC32C
  function automatic logic [31:0] crc32c(input byte unsigned d[$]);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (d[i]) begin
      c = c ^ {24'h0, d[i]};
      for (int b = 0; b < 8; b++) begin
        c = c[0] ? ((c >> 1) ^ 32'h82F63B78) : (c >> 1);
      end
    end
    return ~c;
  endfunction

  // PDU MODEL
  class pdu_c;
    byte unsigned b[$];
    int           conn;
    int           start_lane;
    int           base;       // stream offset of its first byte
    int           rec_off;    // stream offset of the byte that completes its header record
    bit           good_hdgst;
    bit           good_ddgst;
    hdr_rec_t     hdr;
    cpl_rec_t     cpl;
    int           mode;       // how its completion record is compared
  endclass

  localparam int M_PASS = 0;      // every field, and the staged words
  localparam int M_EARLY = 1;     // every field but the pages
  localparam int M_NOSPACE = 2;   // as M_EARLY, words up to the end of the first page
  localparam int M_FRAMING = 3;   // connection, epoch, type, reason and words only

  function automatic void put32(ref byte unsigned b[$], input int at, input logic [31:0] v);
    for (int i = 0; i < 4; i++) begin
      b[at + i] = v[8*i +: 8];
    end
  endfunction

  // Builds a PDU; datalen is the H2C data length, the in-capsule length, or
  // the termination request's extra bytes.
  function automatic pdu_c build(input logic [7:0] ptype, input int datalen, input bit hd,
                                 input bit dd, input int pad, input bit bad_h, input bit bad_d);
    pdu_c        p;
    int          hlen;
    int          pdo;
    int          plen;
    byte unsigned part[$];
    logic [31:0] c;
    p = new();
    hlen = (ptype == TYPE_CAPSULE) ? 72 : 24;
    if (ptype == TYPE_TERM) begin
      hd = 1'b0;
      dd = 1'b0;
    end
    if ((ptype == TYPE_CAPSULE) && (datalen == 0)) begin
      pdo = 0;
      dd = 1'b0;
      plen = hlen + 4 * hd;
    end else if (ptype == TYPE_TERM) begin
      pdo = 0;
      plen = hlen + datalen;
    end else begin
      pdo = hlen + 4 * hd + pad;
      plen = pdo + datalen + 4 * dd;
    end
    for (int i = 0; i < plen; i++) begin
      p.b.push_back(8'($urandom));
    end
    p.b[0] = ptype;
    p.b[1] = {5'h0, ($urandom % 2) == 1, dd, hd};
    if (ptype == TYPE_TERM) begin
      p.b[1] = 8'h00;
    end
    p.b[2] = 8'(hlen);
    p.b[3] = 8'(pdo);
    put32(p.b, 4, 32'(plen));
    if (ptype == TYPE_H2CDATA) begin
      p.b[11] = {6'h0, p.b[11][1:0]};
      put32(p.b, 16, 32'(datalen));
      for (int i = 20; i < 24; i++) begin
        p.b[i] = 8'h00;
      end
    end
    if (hd) begin
      part = p.b[0:hlen-1];
      c = crc32c(part) ^ (bad_h ? 32'h00010000 : 32'h0);
      put32(p.b, hlen, c);
    end
    for (int i = hlen + 4 * hd; i < pdo; i++) begin
      p.b[i] = 8'h00;
    end
    if (dd) begin
      part = p.b[pdo:plen-5];
      c = crc32c(part) ^ (bad_d ? 32'h00000100 : 32'h0);
      put32(p.b, plen - 4, c);
    end
    p.good_hdgst = !hd || !bad_h;
    p.good_ddgst = !dd || !bad_d;
    return p;
  endfunction

  // Digests over the PDU's bytes as they stand, after a test edited them: the
  // header digest over bytes 0 to 23, then the data digest from PDO.
  function automatic void reseal(pdu_c p);
    byte unsigned part[$];
    int           pdo;
    int           plen;
    pdo = p.b[3];
    plen = p.b.size();
    part = p.b[0:23];
    put32(p.b, 24, crc32c(part));
    part = p.b[pdo:plen-5];
    put32(p.b, plen - 4, crc32c(part));
  endfunction

  // Expected records, from the PDU's bytes, once it has a place in its stream.
  function automatic void expect_records(pdu_c p, input int conn, input int lane, input logic [3:0] epoch,
                                         input conn_cfg_t cfg);
    logic [31:0] plen;
    logic [31:0] datal;
    logic [7:0]  ptype;
    ptype = p.b[0];
    plen = {p.b[7], p.b[6], p.b[5], p.b[4]};
    datal = {p.b[19], p.b[18], p.b[17], p.b[16]};
    p.conn = conn;
    p.start_lane = lane;
    p.hdr = '0;
    p.hdr.conn = 8'(conn);
    p.hdr.epoch = epoch;
    p.hdr.ptype = ptype;
    p.hdr.flags = p.b[1];
    p.hdr.hlen = p.b[2];
    p.hdr.pdo = p.b[3];
    p.hdr.plen = {(plen[31:17] != '0), plen[16:0]};
    p.hdr.cid = (ptype == TYPE_CAPSULE) ? {p.b[11], p.b[10]} : {p.b[9], p.b[8]};
    p.hdr.ttag = (ptype == TYPE_H2CDATA) ? {(p.b[11][7:2] != '0), p.b[11][1:0], p.b[10]} : 11'h0;
    p.hdr.datao = {p.b[15], p.b[14], p.b[13], p.b[12]};
    p.hdr.datal = {(datal[31:17] != '0), datal[16:0]};
    p.hdr.hdgst_ok = p.good_hdgst;
    p.hdr.cfg = cfg;
    p.cpl = '0;
    p.cpl.conn = 8'(conn);
    p.cpl.epoch = epoch;
    p.cpl.ptype = ptype;
    p.cpl.last_pdu = p.b[1][2];
    p.cpl.cid = p.hdr.cid;
    p.cpl.ttag = p.hdr.ttag[9:0];
    p.cpl.datao = p.hdr.datao;
    p.cpl.start_lane = 6'(lane);
    p.cpl.pdo = p.b[3];
    p.cpl.pay_len = '0;
    if (ptype == TYPE_H2CDATA) begin
      p.cpl.pay_len = datal[15:0];
    end else if ((ptype == TYPE_CAPSULE) && (p.b[3] != 0)) begin
      p.cpl.pay_len = 16'(plen - 32'(p.b[3]) - (p.b[1][1] ? 32'd4 : 32'd0));
    end
    p.cpl.words = 9'((lane + int'(plen) - 1) / 64 + 1);
    p.cpl.expect_decision = 1'b1;
    p.cpl.ddgst_ok = p.good_ddgst;
    p.cpl.early = RSN_PASS;
  endfunction

  // CONNECTIONS
  typedef struct {
    byte unsigned stream[$];
    int           lane0;      // lane of the stream's first byte
    int           sent;       // bytes sent so far
    conn_cfg_t    cfg;
  } conn_t;

  conn_t conns [256];
  pdu_c  exp_hdr [256][$];
  pdu_c  exp_cpl [256][$];

  function automatic void add_pdu(input int conn, pdu_c p);
    int lane;
    int rec_byte;
    lane = (conns[conn].lane0 + conns[conn].stream.size()) % 64;
    expect_records(p, conn, lane, conn_epoch[conn], conns[conn].cfg);
    // The record needs bytes up to DATAL, and a PDU that ends first sends it
    // at its end.
    rec_byte = int'(p.b[2]) + (p.b[1][0] ? 4 : 0) - 1;
    rec_byte = (rec_byte < 19) ? 19 : rec_byte;
    rec_byte = (rec_byte > p.b.size() - 1) ? p.b.size() - 1 : rec_byte;
    p.base = conns[conn].stream.size();
    p.rec_off = p.base + rec_byte;
    foreach (p.b[i]) begin
      conns[conn].stream.push_back(p.b[i]);
    end
    exp_hdr[conn].push_back(p);
    exp_cpl[conn].push_back(p);
  endfunction

  // WEST DRIVER
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [7:0]   conn;
    logic         sos;
    logic         eos;
    int           first;    // stream offsets of its kept bytes
    int           last;
  } beat_t;

  int stall_cycles = 0;     // cycles with a beat offered and not taken
  int max_hdr_latency = 0;

  beat_t beats[$];
  int    beats_taken = 0;
  int    beats_at_reset = 0;
  int    first_take = -1;
  int    last_take = 0;
  int    cycle = 0;

  // Queues the beats of the connection's next segment of up to len bytes.
  task automatic send_segment(input int conn, input int len);
    int    p;
    int    q;
    int    first_word;
    int    last_word;
    beat_t bt;
    p = conns[conn].sent;
    q = p + len;
    if (q > conns[conn].stream.size()) begin
      q = conns[conn].stream.size();
    end
    if (q <= p) begin
      return;
    end
    first_word = (conns[conn].lane0 + p) / 64;
    last_word = (conns[conn].lane0 + q - 1) / 64;
    for (int w = first_word; w <= last_word; w++) begin
      bt.conn = 8'(conn);
      bt.sos = (w == first_word);
      bt.eos = (w == last_word);
      bt.first = (w == first_word) ? p : w * 64 - conns[conn].lane0;
      bt.last = (w == last_word) ? q - 1 : w * 64 + 63 - conns[conn].lane0;
      bt.keep = '0;
      for (int lane = 0; lane < 64; lane++) begin
        int off;
        off = w * 64 + lane - conns[conn].lane0;
        bt.data[8*lane +: 8] = 8'($urandom);
        if ((off >= 0) && (off < q)) begin
          bt.data[8*lane +: 8] = conns[conn].stream[off];
        end
        if ((off >= p) && (off < q)) begin
          bt.keep[lane] = 1'b1;
        end
      end
      beats.push_back(bt);
    end
    conns[conn].sent = q;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tcp_valid && !tcp_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (tcp_valid && tcp_ready && (beats.size() > 0)) begin
      west_took(beats[0]);
      void'(beats.pop_front());
      beats_taken <= beats_taken + 1;
      if (first_take < 0) begin
        first_take <= cycle;
      end
      last_take <= cycle;
    end
    if ((tcp_valid && !tcp_ready) || ((beats.size() > 0) && ($urandom % 100 >= idle_pct))) begin
      if (!(tcp_valid && !tcp_ready)) begin
        tcp_valid <= 1'b1;
        tcp_data <= beats[0].data;
        tcp_keep <= beats[0].keep;
        tcp_conn <= beats[0].conn;
        tcp_sos <= beats[0].sos;
        tcp_eos <= beats[0].eos;
      end
    end else begin
      tcp_valid <= 1'b0;
    end
  end

  // WEST ITEMS
  // Every beat and every inserted command is an item of the ingress, and
  // carries the R2T count that stood at its take. An item counts as inside
  // from the cycle after its take until its header records have been taken
  // at the header port, and, for an item without one, until a later header or
  // completion record shows that its pass is done. Only the first four cycles
  // after the take, which every item spends in the pipeline, and a header
  // record still to come make it certainly inside.
  typedef struct {
    int         first;
    int         last;
    bit         eos;
    int         taken;
    logic [1:0] count;
    int         seq;
  } taken_beat_t;

  typedef struct {
    int         seq;
    int         taken;
    logic [1:0] count;
    int         records;    // header records still to come from its pass
    bit         parsed;
  } west_item_t;

  taken_beat_t west_beats [256][$];
  west_item_t  items[$];
  int          item_seq = 0;

  function automatic int add_item(input int records);
    west_item_t it;
    it.seq = item_seq++;
    it.taken = cycle;
    it.count = r2t_count;
    it.records = records;
    it.parsed = 1'b0;
    items.push_back(it);
    return it.seq;
  endfunction

  function automatic void west_took(input beat_t bt);
    taken_beat_t tb;
    int          records;
    records = 0;
    foreach (exp_hdr[bt.conn][i]) begin
      if ((exp_hdr[bt.conn][i].rec_off >= bt.first) && (exp_hdr[bt.conn][i].rec_off <= bt.last)) begin
        records++;
      end
    end
    tb.first = bt.first;
    tb.last = bt.last;
    tb.eos = bt.eos;
    tb.taken = cycle;
    tb.count = r2t_count;
    tb.seq = add_item(records);
    west_beats[bt.conn].push_back(tb);
  endfunction

  // The newest taken beat of the connection that holds the stream byte.
  function automatic int find_beat(input int conn, input int off);
    for (int k = west_beats[conn].size() - 1; k >= 0; k--) begin
      if ((off >= west_beats[conn][k].first) && (off <= west_beats[conn][k].last)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Passes are taken in item order, so an item before one whose record has
  // been seen has left the parse. The item itself may still be there for a
  // further pass over the same word.
  function automatic void passed(input int seq, input bit record);
    foreach (items[i]) begin
      if (items[i].seq < seq) begin
        items[i].parsed = 1'b1;
      end
      if (record && (items[i].seq == seq)) begin
        items[i].records--;
      end
    end
    for (int i = items.size() - 1; i >= 0; i--) begin
      if (items[i].parsed && (items[i].records <= 0)) begin
        items.delete(i);
      end
    end
  endfunction

  // ADMISSION'S R2T BUFFER
  // Two slots, as admission has. The count advances at random while a slot is
  // free, and the oldest slot is freed at random once the ingress no longer
  // holds it.
  int r2t_pct = 20;
  bit slot_full [2];
  bit slot_write = 1'b0;
  bit slot_retire = 1'b0;
  int r2t_takes = 0;

  always @(posedge clk) begin
    if (rst) begin
      r2t_count <= '0;
      slot_full = '{1'b0, 1'b0};
      slot_write = 1'b0;
      slot_retire = 1'b0;
    end else begin
      if (slot_full[slot_retire] && (r2t_held[slot_retire] === 1'b0) && ($urandom % 3 == 0)) begin
        slot_full[slot_retire] = 1'b0;
        slot_retire = !slot_retire;
      end
      if (core_ready && !slot_full[slot_write] && ($urandom % 100 < r2t_pct)) begin
        r2t_number[slot_write] <= r2t_count;
        r2t_count <= r2t_count + 2'd1;
        slot_full[slot_write] = 1'b1;
        slot_write = !slot_write;
        r2t_takes++;
      end
    end
  end

  // r2t_held must be set while an item of the slot's count is certainly
  // inside, and clear while none may be. Items taken at this edge are not
  // in yet.
  int held_high_checks = 0;
  int held_low_checks = 0;

  function automatic void check_held();
    for (int s = 0; s < 2; s++) begin
      bit must;
      bit may;
      must = 1'b0;
      may = 1'b0;
      foreach (items[i]) begin
        if ((items[i].count == r2t_number[s]) && (cycle > items[i].taken)) begin
          may = 1'b1;
          if ((items[i].records > 0) || (cycle - items[i].taken <= 4)) begin
            must = 1'b1;
          end
        end
      end
      if (must) begin
        held_high_checks++;
        if (r2t_held[s] !== 1'b1) begin
          fail($sformatf("r2t_held[%0d] is %b while an item taken with count %0d is inside", s, r2t_held[s], r2t_number[s]));
        end
      end else if (!may) begin
        held_low_checks++;
        if (r2t_held[s] !== 1'b0) begin
          fail($sformatf("r2t_held[%0d] is %b with no item of count %0d inside", s, r2t_held[s], r2t_number[s]));
        end
      end
    end
  endfunction

  // CONNECTION FLAGS
  // They change in the cycle after a command or teardown is taken.
  always @(posedge clk) begin
    if ((cmd_valid && cmd_ready && (cmd_kind != CMD_DISABLE)) || (td_valid && td_ready)) begin
      void'(add_item(0));
    end
    if (cmd_valid && cmd_ready) begin
      if (cmd_kind == CMD_OPEN) begin
        conn_enable[cmd_conn] <= 1'b1;
        conn_valid[cmd_conn] <= 1'b1;
      end else if (cmd_kind == CMD_DISABLE) begin
        conn_enable[cmd_conn] <= 1'b0;
      end
    end
    if (td_valid && td_ready) begin
      conn_epoch[td_conn] <= conn_epoch[td_conn] + 4'd1;
      conn_valid[td_conn] <= 1'b0;
    end
  end

  task automatic command(input logic [1:0] kind, input int conn, input conn_cfg_t cfg);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_kind <= kind;
    cmd_conn <= 8'(conn);
    cmd_cfg <= cfg;
    do begin
      @(posedge clk);
    end while (!cmd_ready);
    cmd_valid <= 1'b0;
  endtask

  int td_done_count = 0;
  int td_watch[$];          // connections whose header records must be out at td_done

  task automatic teardown(input int conn);
    @(posedge clk);
    td_valid <= 1'b1;
    td_conn <= 8'(conn);
    do begin
      @(posedge clk);
    end while (!td_ready);
    td_valid <= 1'b0;
  endtask

  // PAGE ALLOCATOR MODEL
  // Pages of a completed PDU come back some cycles after its record, as the
  // tracker would return them; while any are on their way, waiting helps.
  // The front of the free list is the allocator's ready buffer, which offers
  // up to four pages and takes in one more a cycle.
  int           free_pages[$];
  logic [7:0]   link [256];
  logic [511:0] staged [256][4];
  int           page_limit = 256;
  int           ready_count = 0;
  typedef struct {
    int when;
    int pages[$];
  } release_t;
  release_t     releases[$];

  initial begin
    for (int k = 0; k < 256; k++) begin
      free_pages.push_back(k);
    end
  end

  function automatic void show_pages(input int taken);
    int kept;
    int n;
    kept = ready_count - taken;
    ready_count = kept + (((ready_count != 4) && (free_pages.size() > kept)) ? 1 : 0);
    if (rst) begin
      ready_count = 0;
    end
    if (ready_count > free_pages.size()) begin
      ready_count = free_pages.size();
    end
    n = (ready_count < page_limit) ? ready_count : page_limit;
    for (int k = 0; k < 4; k++) begin
      pg_avail[k] <= (k < n);
      pg_page[k] <= (free_pages.size() > k) ? 8'(free_pages[k]) : 8'h0;
    end
    pg_wait_helps <= (releases.size() > 0);
  endfunction

  // CHECKS
  // The consumers share the core reset, so nothing taken while it is
  // asserted counts.
  int hdr_count = 0;
  int cpl_count = 0;
  int wr_count = 0;
  int ev_count = 0;
  int discarded = 0;

  function automatic void fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endfunction

  // Staged words of the PDU must hold its bytes, on its page chain.
  function automatic void check_staged(pdu_c p, input cpl_rec_t r);
    int page;
    int bank;
    for (int k = 0; k < r.words; k++) begin
      bank = (r.start_bank + k) % 4;
      if (k == 0) begin
        page = r.first_page;
      end else if (bank == 0) begin
        page = link[page];
      end
      for (int lane = 0; lane < 64; lane++) begin
        int i;
        i = k * 64 + lane - p.start_lane;
        if ((i >= 0) && (i < p.b.size()) && (staged[page][bank][8*lane +: 8] != p.b[i])) begin
          fail($sformatf("conn %0d staged byte %0d at page %0d bank %0d lane %0d is %h, not %h",
                         p.conn, i, page, bank, lane, staged[page][bank][8*lane +: 8], p.b[i]));
          return;
        end
      end
    end
    if ((r.words != 0) && (page != r.last_page)) begin
      fail($sformatf("conn %0d last page %0d, chain ends at %0d", p.conn, r.last_page, page));
    end
  endfunction

  function automatic void release_pages(input cpl_rec_t r);
    release_t rel;
    int       page;
    if (r.words == 0) begin
      return;
    end
    rel.when = cycle + 2 + ($urandom % 20);
    page = r.first_page;
    rel.pages.push_back(page);
    while (page != r.last_page) begin
      page = link[page];
      rel.pages.push_back(page);
    end
    releases.push_back(rel);
  endfunction

  // Bank rule: a PDU's first word goes to the bank after the last bank
  // written, a later page of a PDU starts at bank 0. A PDU that starts in a
  // beat without the segment's next beat right behind it may also start two
  // banks on, so the rule is checked once its record names the PDU's beat.
  bit       page_first [256];
  bit       page_linked [256];
  bit       page_owned [256];     // taken and not yet back on the free list
  logic [1:0] first_near [256];
  int       tb_last_bank = 3;
  int       pages_taken = 0;

  function automatic void check_start_bank(pdu_c p, input cpl_rec_t r);
    int         k;
    bit         alone;
    logic [1:0] near;
    k = find_beat(p.conn, p.base);
    alone = (k < 0) || west_beats[p.conn][k].eos || (k + 1 >= west_beats[p.conn].size())
         || (west_beats[p.conn][k + 1].taken != west_beats[p.conn][k].taken + 1);
    near = first_near[r.first_page];
    if ((r.start_bank != near) && !(alone && (r.start_bank == near + 2'd1))) begin
      fail($sformatf("conn %0d: first word of a PDU in bank %0d, the bank after the last written is %0d%s",
                     p.conn, r.start_bank, near, alone ? " (two on allowed)" : ""));
    end
  endfunction

  pdu_c     exp_faults[$];

  always @(posedge clk) begin
    // R2T holds, before this edge's records change what is inside.
    if (!rst) begin
      check_held();
    end

    // Pages taken and linked. Takes come from a register, in the cycle of
    // the write that uses the page, so they count first.
    pages_taken = 0;
    for (int t = 0; t < 2; t++) begin
      if (pg_take[t] && !rst) begin
        pages_taken++;
        if (!pg_avail[t]) begin
          fail("page taken that was not on offer");
        end
        if (page_owned[pg_page[t]]) begin
          fail($sformatf("page %0d taken twice", pg_page[t]));
        end
        page_owned[pg_page[t]] = 1'b1;
        if (pg_link_valid[t]) begin
          link[pg_link_from[t]] = pg_page[t];
        end
        page_first[pg_page[t]] = !pg_link_valid[t];
        page_linked[pg_page[t]] = pg_link_valid[t];
      end
    end
    if (pg_take[1] && !pg_take[0]) begin
      fail("second page taken without the first");
    end
    if (pg_take[0] && !rst) begin
      void'(free_pages.pop_front());
    end
    if (pg_take[1] && !rst) begin
      void'(free_pages.pop_front());
    end

    // Staging writes next, so a record of the same cycle sees them.
    if (wr_valid && wr_ready && !rst) begin
      wr_count++;
      for (int t = 0; t < 2; t++) begin
        if (wr_target[t].valid) begin
          if (!page_owned[wr_target[t].page]) begin
            fail($sformatf("write to page %0d bank %0d, which was never taken or has come back",
                           wr_target[t].page, wr_target[t].bank));
          end
          if ((t == 1) && wr_target[0].valid && (wr_target[0].bank == wr_target[1].bank)) begin
            fail($sformatf("one write names bank %0d twice", wr_target[1].bank));
          end
          staged[wr_target[t].page][wr_target[t].bank] = wr_data;
          if (page_first[wr_target[t].page]) begin
            first_near[wr_target[t].page] = 2'((tb_last_bank + 1) % 4);
          end
          if (page_linked[wr_target[t].page] && (wr_target[t].bank != 2'd0)) begin
            fail($sformatf("linked page %0d first written in bank %0d", wr_target[t].page, wr_target[t].bank));
          end
          page_first[wr_target[t].page] = 1'b0;
          page_linked[wr_target[t].page] = 1'b0;
          tb_last_bank = wr_target[t].bank;
        end
      end
    end

    // Header records.
    if (hdr_valid && hdr_ready && !rst) begin
      pdu_c p;
      int   k;
      hdr_count++;
      if (exp_hdr[hdr.conn].size() == 0) begin
        fail($sformatf("header record of conn %0d not expected: %p", hdr.conn, hdr));
      end else begin
        p = exp_hdr[hdr.conn].pop_front();
        if (hdr !== p.hdr) begin
          fail($sformatf("header record of conn %0d\n  got  %p\n  want %p", hdr.conn, hdr, p.hdr));
        end

        // R2T count of the beat that holds the byte completing the record
        k = find_beat(p.conn, p.rec_off);
        if (k < 0) begin
          fail($sformatf("header record of conn %0d before its byte %0d was taken", p.conn, p.rec_off));
        end else begin
          if (cycle - west_beats[p.conn][k].taken > max_hdr_latency) begin
            max_hdr_latency = cycle - west_beats[p.conn][k].taken;
          end
          if (hdr_r2ts !== west_beats[p.conn][k].count) begin
            fail($sformatf("header record of conn %0d carries R2T count %0d, the count at its beat's take was %0d",
                           p.conn, hdr_r2ts, west_beats[p.conn][k].count));
          end
          passed(west_beats[p.conn][k].seq, 1'b1);
        end
      end
    end

    // Completion records.
    if (cpl_valid && cpl_ready && !rst) begin
      cpl_rec_t got;
      cpl_rec_t want;
      pdu_c     p;
      int       k;
      cpl_count++;
      if (exp_cpl[cpl.conn].size() == 0) begin
        fail($sformatf("completion record of conn %0d not expected: %p", cpl.conn, cpl));
      end else begin
        p = exp_cpl[cpl.conn].pop_front();
        got = cpl;
        want = p.cpl;
        got.first_page = '0;
        got.last_page = '0;
        got.start_bank = '0;
        if (p.mode == M_NOSPACE) begin
          want.words = 9'(4 - cpl.start_bank);
        end
        if (p.mode == M_FRAMING) begin
          got = '{conn: got.conn, epoch: got.epoch, ptype: got.ptype, words: got.words, early: got.early,
                  expect_decision: got.expect_decision, default: '0};
          want = '{conn: want.conn, epoch: want.epoch, ptype: want.ptype, words: want.words, early: want.early,
                   expect_decision: want.expect_decision, default: '0};
        end
        if (got !== want) begin
          fail($sformatf("completion record of conn %0d\n  got  %p\n  want %p", cpl.conn, got, want));
        end else if (p.mode == M_PASS) begin
          check_staged(p, cpl);
        end
        if ((p.mode != M_FRAMING) && (cpl.words != 0)) begin
          check_start_bank(p, cpl);
        end
        if (p.mode == M_PASS) begin
          k = find_beat(p.conn, p.base + p.b.size() - 1);
          if (k >= 0) begin
            passed(west_beats[p.conn][k].seq, 1'b0);
          end
        end
        release_pages(cpl);
      end
    end

    // Framing fault events.
    if (ev_fault_valid && ev_fault_ready && !rst) begin
      pdu_c p;
      ev_count++;
      if (exp_faults.size() == 0) begin
        fail($sformatf("framing fault event not expected: %h", ev_fault_data));
      end else begin
        p = exp_faults.pop_front();
        if (ev_fault_data !== {EVT_FAULT, 4'h0, 8'(p.conn), conn_epoch[p.conn], p.b[0], 36'h0}) begin
          fail($sformatf("framing fault event %h, conn %0d type %h", ev_fault_data, p.conn, p.b[0]));
        end
      end
    end

    // A teardown is done only once every header record ahead of it has gone
    // to admission or is on offer there, which admission then waits for.
    if (td_done) begin
      td_done_count++;
      foreach (td_watch[i]) begin
        int pending;
        pending = exp_hdr[td_watch[i]].size();
        if (hdr_valid && (hdr.conn == 8'(td_watch[i]))) begin
          pending--;
        end
        if (pending > 0) begin
          fail($sformatf("teardown done while a header record of conn %0d ahead of it is held", td_watch[i]));
        end
      end
      td_watch.delete();
    end
    if (cnt_discarded) begin
      discarded++;
    end
    if (rst) begin
      discarded = 0;
      beats_at_reset = beats_taken;
      items.delete();
    end

    // Control outputs are known whenever the core is out of reset.
    if (!rst && $isunknown({tcp_ready, cmd_ready, td_ready, td_done, hdr_valid, wr_valid, pg_take,
                            pg_link_valid, cpl_valid, ev_fault_valid, cnt_discarded, r2t_held})) begin
      fail("a control output is unknown");
    end

    // Pages coming back.
    for (int k = releases.size() - 1; k >= 0; k--) begin
      if (releases[k].when <= cycle) begin
        foreach (releases[k].pages[i]) begin
          free_pages.push_back(releases[k].pages[i]);
          page_owned[releases[k].pages[i]] = 1'b0;
        end
        releases.delete(k);
      end
    end
    show_pages(pages_taken);

    // Downstream readiness.
    hdr_ready <= ($urandom % 100) < ready_pct;
    wr_ready <= ($urandom % 100) < ready_pct;
    cpl_ready <= (($urandom % 100) < ready_pct) && !cpl_hold;
    ev_fault_ready <= ($urandom % 100) < ready_pct;
  end

  // SCENARIOS
  function automatic conn_cfg_t cfg_of(input bit hd, input bit dd);
    conn_cfg_t c;
    c.icd_limit = 16'(1024 + $urandom % 4096);
    c.maxh2c = 16'(4096 + $urandom % 8192);
    c.hdgst_en = hd;
    c.ddgst_en = dd;
    return c;
  endfunction

  task automatic open_conn(input int conn, input int lane0, input bit hd, input bit dd);
    conns[conn].cfg = cfg_of(hd, dd);
    conns[conn].lane0 = lane0;
    conns[conn].sent = 0;
    conns[conn].stream.delete();
    west_beats[conn].delete();
    command(CMD_OPEN, conn, conns[conn].cfg);
  endtask

  function automatic pdu_c random_pdu(input bit hd, input bit dd);
    int kind;
    int bad;
    kind = $urandom % 10;
    bad = $urandom % 8;
    if (kind < 6) begin
      return build(TYPE_H2CDATA, 1 + $urandom % 700, hd, dd, ($urandom % 4 == 0) ? 4 * ($urandom % 8) : 0,
                   bad == 1, bad == 2);
    end else if (kind < 9) begin
      return build(TYPE_CAPSULE, ($urandom % 3 == 0) ? 0 : 1 + $urandom % 300, hd, dd, 0, bad == 1, bad == 2);
    end
    return build(TYPE_TERM, $urandom % 40, 1'b0, 1'b0, 0, 1'b0, 1'b0);
  endfunction

  // Random PDUs and segment lengths over several connections.
  task automatic run_mixed();
    int conns_used [6] = '{3, 17, 64, 128, 200, 255};
    int remaining;
    ready_pct = 85;
    idle_pct = 10;
    foreach (conns_used[i]) begin
      bit hd;
      bit dd;
      hd = $urandom % 2;
      dd = $urandom % 2;
      open_conn(conns_used[i], $urandom % 64, hd, dd);
      for (int n = 0; n < 12; n++) begin
        add_pdu(conns_used[i], random_pdu(hd, dd));
      end
    end
    do begin
      int c;
      c = conns_used[$urandom % 6];
      if ($urandom % 3 == 0) begin
        send_segment(c, 1 + $urandom % 64);
      end else begin
        send_segment(c, 1 + $urandom % 400);
      end
      remaining = 0;
      foreach (conns_used[i]) begin
        remaining += conns[conns_used[i]].stream.size() - conns[conns_used[i]].sent;
      end
    end while (remaining > 0);
  endtask

  // Back-to-back 128-byte H2C data PDUs with both digests in two-beat
  // segments over 64 connections, as aligned PDUs, as segments offset by one
  // beat, and as PDUs starting at lane 12. Every beat must be taken in its
  // cycle once the stream runs.
  task automatic run_rate(input int pattern);
    int lead;
    ready_pct = 100;
    idle_pct = 0;
    for (int c = 0; c < 64; c++) begin
      open_conn(c, (pattern == 2) ? 12 : 0, 1'b1, 1'b1);
      for (int n = 0; n < 8; n++) begin
        add_pdu(c, build(TYPE_H2CDATA, 96, 1'b1, 1'b1, 0, 1'b0, 1'b0));
      end
    end
    lead = (pattern == 1) ? 64 : ((pattern == 2) ? 116 : 128);
    for (int c = 0; c < 64; c++) begin
      send_segment(c, lead);
    end
    wait (beats.size() == 0);
    repeat (20) @(posedge clk);
    stall_cycles = 0;
    max_hdr_latency = 0;
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 64; c++) begin
        send_segment(c, 128);
      end
    end
    wait (beats.size() == 0);
    repeat (8) @(posedge clk);
    if (stall_cycles != 0) begin
      fail($sformatf("pattern %0d: %0d cycles without a beat taken in the sustained phase", pattern, stall_cycles));
    end
    if (max_hdr_latency > 6) begin
      fail($sformatf("header record %0d cycles after its last header beat, budget 6", max_hdr_latency));
    end
    $display("sustained phase: %0d beats, %0d stall cycles, header record at most %0d cycles after its last header beat",
             6 * 64 * 2, stall_cycles, max_hdr_latency);
    for (int c = 0; c < 64; c++) begin
      send_segment(c, 1024);
    end
  endtask

  int discarded_want = 0;
  int td_want = 0;

  // COMMANDS UNDER TRAFFIC
  // Commands and a teardown taken while two-beat segments run over 32
  // connections: each waits a bounded time and holds the port for one cycle.
  // Both state macros are busy in every cycle of this load, so a command that
  // reads and writes the state costs the port one cycle more.
  int cmd_waits[$];

  task automatic timed_command(input logic [1:0] kind, input int conn, input conn_cfg_t cfg);
    int start;
    start = cycle;
    command(kind, conn, cfg);
    cmd_waits.push_back(cycle - start);
  endtask

  task automatic timed_teardown(input int conn);
    int start;
    start = cycle;
    teardown(conn);
    cmd_waits.push_back(cycle - start);
  endtask

  task automatic run_commands();
    int inserted;
    ready_pct = 100;
    idle_pct = 0;
    for (int c = 0; c < 32; c++) begin
      open_conn(c, 12, 1'b1, 1'b1);
      for (int n = 0; n < 10; n++) begin
        add_pdu(c, build(TYPE_H2CDATA, 96, 1'b1, 1'b1, 0, 1'b0, 1'b0));
      end
    end
    open_conn(100, 0, 1'b1, 1'b1);
    open_conn(101, 0, 1'b1, 1'b1);
    for (int c = 0; c < 32; c++) begin
      send_segment(c, 116);
    end
    wait (beats.size() == 0);
    repeat (20) @(posedge clk);
    stall_cycles = 0;
    for (int round = 0; round < 9; round++) begin
      for (int c = 0; c < 32; c++) begin
        send_segment(c, 128);
      end
    end
    repeat (40) @(posedge clk);
    // Same configuration on a connection with traffic: it waits for the
    // segment boundary and changes no record.
    timed_command(CMD_CONFIGURE, 5, conns[5].cfg);
    repeat (13) @(posedge clk);
    conns[100].cfg = cfg_of(1'b0, 1'b1);
    timed_command(CMD_CONFIGURE, 100, conns[100].cfg);
    repeat (7) @(posedge clk);
    timed_teardown(101);
    td_want++;
    repeat (9) @(posedge clk);
    timed_command(CMD_DISABLE, 100, conns[100].cfg);
    wait (beats.size() == 0);
    repeat (8) @(posedge clk);
    inserted = cmd_waits.size();
    if (stall_cycles > 2 * inserted - 1) begin
      fail($sformatf("%0d cycles without a beat taken for %0d commands", stall_cycles, inserted));
    end
    foreach (cmd_waits[i]) begin
      if (cmd_waits[i] > 11) begin
        fail($sformatf("command %0d waited %0d cycles", i, cmd_waits[i]));
      end
    end
    foreach (cmd_waits[i]) begin
      $display("command %0d under traffic waited %0d cycles", i, cmd_waits[i]);
    end
    $display("%0d cycles without a beat taken for %0d commands", stall_cycles, inserted);
    for (int c = 0; c < 32; c++) begin
      send_segment(c, 2000);
    end
    settle();
    if (td_done_count != td_want) begin
      fail($sformatf("%0d teardowns done, want %0d", td_done_count, td_want));
    end
  endtask

  // CORE RESET IN MID-TRAFFIC
  // The reset drops everything in flight; the connections are opened again
  // and a beat offered in the first cycle after the reset waits for core_ready.
  task automatic run_reset();
    ready_pct = 80;
    idle_pct = 0;
    for (int c = 0; c < 4; c++) begin
      open_conn(60 + c, $urandom % 64, 1'b1, 1'b1);
      for (int n = 0; n < 6; n++) begin
        add_pdu(60 + c, random_pdu(1'b1, 1'b1));
      end
      send_all(60 + c, 300);
    end
    repeat (60) @(posedge clk);
    rst <= 1'b1;
    core_ready <= 1'b0;
    @(posedge clk);
    beats.delete();
    tcp_valid <= 1'b0;
    conn_enable <= '0;
    conn_valid <= '0;
    conn_epoch <= '0;
    for (int c = 0; c < 256; c++) begin
      exp_hdr[c].delete();
      exp_cpl[c].delete();
    end
    releases.delete();
    free_pages.delete();
    for (int k = 0; k < 256; k++) begin
      free_pages.push_back(k);
      page_first[k] = 1'b0;
      page_owned[k] = 1'b0;
      page_linked[k] = 1'b0;
    end
    repeat (4) @(posedge clk);
    tb_last_bank = 3;
    for (int k = 0; k < 256; k++) begin
      page_first[k] = 1'b0;
      page_owned[k] = 1'b0;
      page_linked[k] = 1'b0;
    end
    rst <= 1'b0;
    @(posedge clk);
    // A beat on offer in the first cycle after the reset.
    conns[70].lane0 = 0;
    add_junk(70, 64);
    send_segment(70, 64);
    repeat (6) @(posedge clk);
    if (beats_taken != beats_at_reset) begin
      fail("a beat was taken before core_ready");
    end
    core_ready <= 1'b1;
    wait (beats.size() == 0);
    discarded_want = 1;
    for (int c = 0; c < 4; c++) begin
      open_conn(60 + c, $urandom % 64, 1'b1, 1'b1);
      for (int n = 0; n < 6; n++) begin
        add_pdu(60 + c, random_pdu(1'b1, 1'b1));
      end
      send_all(60 + c, 300);
    end
    settle();
    if (discarded != discarded_want) begin
      fail($sformatf("%0d beats discarded after the reset, want %0d", discarded, discarded_want));
    end
  endtask

  // SPECIAL CASES
  // Bytes with no record of their own: junk after a fault, or a stream of a
  // connection that is not open.
  function automatic void add_junk(input int conn, input int len);
    for (int i = 0; i < len; i++) begin
      conns[conn].stream.push_back(8'($urandom));
    end
  endfunction

  // A PDU that ends early: its record is expected with the given reason.
  function automatic pdu_c add_early(input int conn, pdu_c p, input logic [3:0] early, input int mode,
                                     input bit header_sent, input int words);
    add_pdu(conn, p);
    if (!header_sent) begin
      void'(exp_hdr[conn].pop_back());
    end
    p.mode = mode;
    p.cpl.early = early;
    p.cpl.ddgst_ok = 1'b0;
    p.cpl.expect_decision = header_sent;
    p.cpl.words = 9'(words);
    return p;
  endfunction

  task automatic settle();
    int still;
    do begin
      @(posedge clk);
      still = beats.size() + exp_faults.size();
      for (int c = 0; c < 256; c++) begin
        still += exp_hdr[c].size() + exp_cpl[c].size();
      end
    end while (still != 0);
    repeat (30) @(posedge clk);
  endtask

  task automatic reopen(input int conn);
    conns[conn].cfg = cfg_of($urandom % 2, $urandom % 2);
    command(CMD_OPEN, conn, conns[conn].cfg);
  endtask

  // Only n pages stay on the free list until restore_pages.
  int reserve[$];

  task automatic hold_pages(input int n);
    wait (releases.size() == 0);
    @(posedge clk);
    while (free_pages.size() > n) begin
      reserve.push_back(free_pages.pop_back());
    end
  endtask

  task automatic restore_pages();
    while (reserve.size() > 0) begin
      free_pages.push_back(reserve.pop_front());
    end
  endtask

  task automatic send_all(input int conn, input int max_len);
    while (conns[conn].sent < conns[conn].stream.size()) begin
      send_segment(conn, 1 + $urandom % max_len);
    end
  endtask


  task automatic run_special();
    pdu_c p;
    int   mark;
    int   held_from;
    ready_pct = 90;
    idle_pct = 5;

    // A connection that was never opened: every beat is discarded.
    conns[40].lane0 = 5;
    add_junk(40, 200);
    mark = beats_taken;
    send_all(40, 150);
    settle();
    discarded_want += beats_taken - mark;

    // Framing fault on PLEN 10, found in the PDU's first beat.
    open_conn(41, 20, 1'b1, 1'b1);
    add_pdu(41, build(TYPE_H2CDATA, 100, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    p = build(TYPE_H2CDATA, 0, 1'b1, 1'b1, 0, 1'b0, 1'b0);
    put32(p.b, 4, 32'd10);
    p = add_early(41, p, RSN_FRAMING, M_FRAMING, 1'b0, 0);
    exp_faults.push_back(p);
    add_junk(41, 150);
    send_all(41, 1000);
    settle();
    reopen(41);
    for (int n = 0; n < 3; n++) begin
      add_pdu(41, random_pdu(conns[41].cfg.hdgst_en, conns[41].cfg.ddgst_en));
    end
    send_all(41, 200);
    settle();

    // Framing fault on PLEN 17000, split across two beats: the PDU's first
    // word was already staged.
    open_conn(49, 60, 1'b0, 1'b0);
    p = build(TYPE_H2CDATA, 40, 1'b0, 1'b0, 0, 1'b0, 1'b0);
    put32(p.b, 4, 32'd17000);
    p = add_early(49, p, RSN_FRAMING, M_FRAMING, 1'b0, 1);
    exp_faults.push_back(p);
    add_junk(49, 100);
    send_all(49, 1000);
    settle();

    // Teardown of a connection with a PDU open after its header record.
    open_conn(42, 7, 1'b1, 1'b0);
    add_pdu(42, build(TYPE_H2CDATA, 80, 1'b1, 1'b0, 0, 1'b0, 1'b0));
    mark = conns[42].stream.size();
    p = build(TYPE_H2CDATA, 300, 1'b1, 1'b0, 0, 1'b0, 1'b0);
    p = add_early(42, p, RSN_FENCED, M_EARLY, 1'b1, ((7 + mark) % 64 + 100 - 1) / 64 + 1);
    send_segment(42, mark + 100);
    wait (exp_hdr[42].size() == 0);
    teardown(42);
    td_want++;
    settle();
    mark = beats_taken;
    send_all(42, 1000);
    settle();
    discarded_want += beats_taken - mark;
    conns[42].stream.delete();
    conns[42].sent = 0;
    conns[42].lane0 = $urandom % 64;
    reopen(42);
    add_pdu(42, random_pdu(conns[42].cfg.hdgst_en, conns[42].cfg.ddgst_en));
    send_all(42, 100);
    settle();

    // Teardown with no PDU open.
    open_conn(43, 33, 1'b0, 1'b1);
    add_pdu(43, build(TYPE_CAPSULE, 64, 1'b0, 1'b1, 0, 1'b0, 1'b0));
    send_all(43, 300);
    settle();
    teardown(43);
    td_want++;
    settle();

    // No page left and none on its way back: the PDU is dropped at its
    // second page, and framing goes on.
    hold_pages(1);
    open_conn(44, 0, 1'b1, 1'b1);
    p = build(TYPE_H2CDATA, 600, 1'b1, 1'b1, 0, 1'b0, 1'b0);
    p = add_early(44, p, RSN_NOSPACE, M_NOSPACE, 1'b1, 0);
    send_all(44, 2000);
    wait (exp_cpl[44].size() == 0);
    restore_pages();
    add_pdu(44, build(TYPE_H2CDATA, 50, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    send_all(44, 2000);
    settle();

    // Few pages, some on their way back: the parse waits and drops nothing.
    hold_pages(3);
    open_conn(48, 11, 1'b1, 1'b1);
    for (int n = 0; n < 5; n++) begin
      add_pdu(48, build(TYPE_H2CDATA, 300, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    end
    send_all(48, 300);
    settle();
    restore_pages();

    // Configure between segments: later headers carry the new configuration.
    open_conn(45, 50, 1'b1, 1'b1);
    add_pdu(45, build(TYPE_H2CDATA, 90, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    send_all(45, 1000);
    settle();
    conns[45].cfg = cfg_of(1'b1, 1'b1);
    command(CMD_CONFIGURE, 45, conns[45].cfg);
    add_pdu(45, build(TYPE_H2CDATA, 90, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    send_all(45, 1000);
    settle();

    // Open again over an open PDU: it ends as fenced, and the parse starts
    // afresh at the next byte.
    open_conn(46, 3, 1'b0, 1'b0);
    mark = conns[46].stream.size();
    p = build(TYPE_CAPSULE, 200, 1'b0, 1'b0, 0, 1'b0, 1'b0);
    p = add_early(46, p, RSN_FENCED, M_EARLY, 1'b1, 2);
    send_segment(46, 90);
    wait ((beats.size() == 0) && (exp_hdr[46].size() == 0));
    repeat (20) @(posedge clk);
    while (conns[46].stream.size() > conns[46].sent) begin
      void'(conns[46].stream.pop_back());
    end
    reopen(46);
    add_pdu(46, random_pdu(conns[46].cfg.hdgst_en, conns[46].cfg.ddgst_en));
    send_all(46, 200);
    settle();

    // Malformed headers still frame by PLEN. A header digest with HLEN below
    // 8, or past the PDU's end, counts as failed, and so does a data digest
    // with PDO short of HLEN and the header digest, even when its CRC holds.
    open_conn(50, 9, 1'b1, 1'b1);
    p = build(TYPE_H2CDATA, 60, 1'b1, 1'b1, 0, 1'b0, 1'b0);
    p.b[2] = 8'd4;
    p.good_hdgst = 1'b0;
    add_pdu(50, p);
    p = build(TYPE_H2CDATA, 60, 1'b1, 1'b1, 0, 1'b0, 1'b0);
    p.b[2] = 8'd120;
    p.good_hdgst = 1'b0;
    p.good_ddgst = 1'b0;
    add_pdu(50, p);
    p = build(TYPE_H2CDATA, 60, 1'b1, 1'b1, 0, 1'b0, 1'b0);
    p.b[3] = 8'd20;
    reseal(p);
    p.good_ddgst = 1'b0;
    add_pdu(50, p);
    add_pdu(50, build(TYPE_H2CDATA, 200, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    send_all(50, 150);
    settle();

    // PDUs of exactly 64 bytes from lane 0 end in their own first word.
    open_conn(51, 0, 1'b0, 1'b0);
    add_pdu(51, build(TYPE_TERM, 40, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    add_pdu(51, build(TYPE_H2CDATA, 40, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    add_pdu(51, build(TYPE_H2CDATA, 100, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    send_all(51, 300);
    settle();

    // Disable: beats are discarded until the connection is opened again.
    open_conn(47, 0, 1'b1, 1'b1);
    add_pdu(47, build(TYPE_H2CDATA, 60, 1'b1, 1'b1, 0, 1'b0, 1'b0));
    send_all(47, 1000);
    settle();
    command(CMD_DISABLE, 47, conns[47].cfg);
    add_junk(47, 100);
    mark = beats_taken;
    send_all(47, 1000);
    settle();
    discarded_want += beats_taken - mark;
    reopen(47);
    add_pdu(47, build(TYPE_TERM, 8, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    send_all(47, 1000);
    settle();

    // Pages taken ahead while pages run short and the beats of a segment come
    // with gaps, so a pass that holds a page taken ahead may wait. One
    // connection alone, so that waiting always helps.
    mark = pre_takes;
    held_from = pre_waits;
    ready_pct = 70;
    idle_pct = 60;
    hold_pages(3);
    open_conn(58, 20, 1'b0, 1'b1);
    for (int n = 0; n < 8; n++) begin
      add_pdu(58, build((n % 3 == 2) ? TYPE_CAPSULE : TYPE_H2CDATA, 130 + 30 * n, n % 2, 1'b1, 0, 1'b0, 1'b0));
    end
    send_all(58, 400);
    settle();
    restore_pages();
    $display("pages taken ahead with few pages: %0d, first written 3 or more cycles later: %0d",
             pre_takes - mark, pre_waits - held_from);
    if ((pre_takes == mark) || (pre_waits == held_from)) begin
      fail("no page taken ahead waited for its write");
    end
    ready_pct = 90;
    idle_pct = 5;

    // Teardown while the header record of the PDU that it ends waits behind
    // the record of the PDU before it, which the tracker does not take yet.
    open_conn(54, 0, 1'b0, 1'b0);
    add_pdu(54, build(TYPE_H2CDATA, 80, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    mark = conns[54].stream.size();
    p = build(TYPE_H2CDATA, 300, 1'b0, 1'b0, 0, 1'b0, 1'b0);
    p = add_early(54, p, RSN_FENCED, M_EARLY, 1'b1, (mark % 64 + 40 - 1) / 64 + 1);
    cpl_hold = 1'b1;
    send_segment(54, mark + 40);
    wait (beats.size() == 0);
    repeat (10) @(posedge clk);
    if (hdr_valid || (exp_hdr[54].size() != 1) || (exp_cpl[54].size() != 2)) begin
      fail("the header record was not held behind the earlier completion record");
    end
    td_watch.push_back(54);
    teardown(54);
    td_want++;
    repeat (50) @(posedge clk);
    if (td_done_count != td_want - 1) begin
      fail("teardown done before its own completion record was taken");
    end
    cpl_hold = 1'b0;
    settle();
    while (conns[54].stream.size() > conns[54].sent) begin
      void'(conns[54].stream.pop_back());
    end

    // Teardown of a connection with no PDU open while the header record of
    // another connection's open PDU waits behind a third one's record.
    open_conn(55, 0, 1'b0, 1'b0);
    open_conn(56, 0, 1'b0, 1'b0);
    open_conn(57, 30, 1'b0, 1'b0);
    add_pdu(57, build(TYPE_H2CDATA, 60, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    send_all(57, 300);
    settle();
    add_pdu(55, build(TYPE_H2CDATA, 100, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    add_pdu(56, build(TYPE_H2CDATA, 400, 1'b0, 1'b0, 0, 1'b0, 1'b0));
    cpl_hold = 1'b1;
    send_all(55, 1000);
    wait (beats.size() == 0);
    send_segment(56, 64);
    wait (beats.size() == 0);
    repeat (10) @(posedge clk);
    if (hdr_valid || (exp_hdr[56].size() != 1)) begin
      fail("the header record was not held behind another connection's record");
    end
    td_watch.push_back(56);
    teardown(57);
    td_want++;
    repeat (60) @(posedge clk);
    cpl_hold = 1'b0;
    send_all(56, 1000);
    settle();

    if (discarded != discarded_want) begin
      fail($sformatf("%0d beats discarded, want %0d", discarded, discarded_want));
    end
    if (td_done_count != td_want) begin
      fail($sformatf("%0d teardowns done, want %0d", td_done_count, td_want));
    end
    if (td_watch.size() != 0) begin
      fail("a watched teardown was never done");
    end
  endtask

  // Every page taken, also one taken ahead for a word that a later beat
  // brings, is on some record's chain, so all of them come back.
  function automatic void check_pages_home();
    bit home [256];
    int count;
    count = 0;
    foreach (free_pages[i]) begin
      if (home[free_pages[i]]) begin
        fail($sformatf("page %0d is on the free list twice", free_pages[i]));
      end
      home[free_pages[i]] = 1'b1;
      count++;
    end
    foreach (reserve[i]) begin
      home[reserve[i]] = 1'b1;
      count++;
    end
    if ((count != 256) || (releases.size() != 0)) begin
      fail($sformatf("%0d of 256 pages came back, %0d releases still due", count, releases.size()));
    end
  endfunction

  // FINISH
  task automatic drain_and_finish(input int quiet_cycles);
    int still;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      still = beats.size();
      for (int c = 0; c < 256; c++) begin
        still += exp_hdr[c].size() + exp_cpl[c].size();
      end
      still += exp_faults.size();
    end while ((still != 0) && (waited < 200000));
    repeat (quiet_cycles) @(posedge clk);
    for (int c = 0; c < 256; c++) begin
      if (exp_hdr[c].size() != 0) begin
        fail($sformatf("conn %0d: %0d header records missing", c, exp_hdr[c].size()));
      end
      if (exp_cpl[c].size() != 0) begin
        fail($sformatf("conn %0d: %0d completion records missing", c, exp_cpl[c].size()));
      end
    end
    if (exp_faults.size() != 0) begin
      fail($sformatf("%0d framing fault events missing", exp_faults.size()));
    end
    check_pages_home();
    $display("R2T: %0d taken, r2t_held checked set in %0d and clear in %0d slot cycles",
             r2t_takes, held_high_checks, held_low_checks);
    if ((r2t_takes == 0) || (held_high_checks == 0) || (held_low_checks == 0)) begin
      fail("the R2T ports were not exercised");
    end
    $display("test %s seed %0d: %0d beats, %0d header records, %0d completion records, %0d writes, %0d events",
             test_name, seed, beats_taken, hdr_count, cpl_count, wr_count, ev_count);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    byte unsigned check[$];
    string        text;
    text = "123456789";
    for (int i = 0; i < text.len(); i++) begin
      check.push_back(text[i]);
    end
    if (crc32c(check) != 32'hE3069283) begin
      fail($sformatf("model CRC32C of 123456789 is %h", crc32c(check)));
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    core_ready <= 1'b1;

    case (test_name)
      "mixed": run_mixed();
      "rate_aligned": run_rate(0);
      "rate_offset": run_rate(1);
      "rate_lane12": run_rate(2);
      "special": run_special();
      "commands": run_commands();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_and_finish(50);
  end

  // PORT COUNTS
  // Printed so that a run shows what it reached. A page taken ahead is a
  // linked page that no write on offer names in the cycle of its take.
  int two_targets = 0;
  int pre_takes = 0;
  int pre_waits = 0;
  int ahead_at [256];

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 256; k++) begin
        ahead_at[k] = -1;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (pg_take[t] && pg_link_valid[t]
            && !(wr_valid && wr_target[0].valid && (wr_target[0].page == pg_page[t]))
            && !(wr_valid && wr_target[1].valid && (wr_target[1].page == pg_page[t]))) begin
          pre_takes++;
          ahead_at[pg_page[t]] = cycle;
        end
      end
      if (wr_valid && wr_ready) begin
        if (wr_target[1].valid) begin
          two_targets++;
        end
        for (int t = 0; t < 2; t++) begin
          if (wr_target[t].valid && (ahead_at[wr_target[t].page] >= 0)) begin
            if (cycle - ahead_at[wr_target[t].page] >= 3) begin
              pre_waits++;
            end
            ahead_at[wr_target[t].page] = -1;
          end
        end
      end
    end
  end

  final begin
    $display("ports: %0d writes with two targets, %0d pages taken ahead, %0d of them first written 3 or more cycles later",
             two_targets, pre_takes, pre_waits);
  end

  // WATCHDOG
  initial begin
    #400000;
    for (int c = 0; c < 256; c++) begin
      if ((exp_hdr[c].size() != 0) || (exp_cpl[c].size() != 0)) begin
        $display("conn %0d waits for %0d header and %0d completion records", c, exp_hdr[c].size(), exp_cpl[c].size());
      end
    end
    $display("%0d beats queued, %0d fault events expected", beats.size(), exp_faults.size());
    fail("watchdog");
    $finish;
  end

endmodule
