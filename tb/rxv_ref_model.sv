package rxv_ref_model;

  import rxv_pdu_pkg::*;
  import rxv_stream_pkg::*;

  // DROP REASONS AND EVENT KINDS
  localparam int RSN_PASS    = 0;
  localparam int RSN_HDGST   = 1;
  localparam int RSN_TYPE    = 2;
  localparam int RSN_FORMAT  = 3;
  localparam int RSN_TAG     = 4;
  localparam int RSN_EPOCH   = 5;
  localparam int RSN_CCCID   = 6;
  localparam int RSN_OFFSET  = 7;
  localparam int RSN_LENGTH  = 8;
  localparam int RSN_DDGST   = 9;
  localparam int RSN_FENCED  = 10;
  localparam int RSN_NOSPACE = 11;

  localparam int EVT_DROP     = 1;
  localparam int EVT_TERM     = 2;
  localparam int EVT_TEARDOWN = 3;
  localparam int EVT_FAULT    = 4;

  localparam int CMD_OPEN      = 1;
  localparam int CMD_CONFIGURE = 2;
  localparam int CMD_DISABLE   = 3;

  localparam int PAGES = 256;

  typedef enum int {
    OUT_RELEASE,
    OUT_DROP,
    OUT_TERM,
    OUT_NONE
  } outcome_t;

  typedef struct {
    bit [15:0] icd_limit;
    bit [15:0] maxh2c;
    bit        hdgst_en;
    bit        ddgst_en;
  } conn_cfg_t;

  typedef struct {
    bit        valid;
    bit [7:0]  conn;
    bit [3:0]  epoch;
    bit [15:0] cccid;
    bit [31:0] expected;
    bit [31:0] remaining;
  } credit_t;

  function automatic string reason_name(int reason);
    case (reason)
      RSN_PASS:    return "PASS";
      RSN_HDGST:   return "HDGST";
      RSN_TYPE:    return "TYPE";
      RSN_FORMAT:  return "FORMAT";
      RSN_TAG:     return "TAG";
      RSN_EPOCH:   return "EPOCH";
      RSN_CCCID:   return "CCCID";
      RSN_OFFSET:  return "OFFSET";
      RSN_LENGTH:  return "LENGTH";
      RSN_DDGST:   return "DDGST";
      RSN_FENCED:  return "FENCED";
      RSN_NOSPACE: return "NOSPACE";
      default:     return $sformatf("reason%0d", reason);
    endcase
  endfunction

  function automatic bit [63:0] make_event(int kind, int reason, int conn, bit [3:0] epoch, octet_t ptype,
                                           bit [15:0] cid, bit [9:0] ttag);
    bit [63:0] value;
    value = 0;
    value[63:60] = 4'(kind);
    value[59:56] = 4'(reason);
    value[55:48] = 8'(conn);
    value[47:44] = epoch;
    value[43:36] = ptype;
    value[35:20] = cid;
    value[19:10] = ttag;
    return value;
  endfunction

  function automatic bit [95:0] make_desc(int conn, int kind, bit [15:0] cid, bit [9:0] ttag, bit [31:0] offset,
                                          bit [15:0] length, bit last_pdu, bit abort, bit [3:0] epoch);
    bit [95:0] value;
    value = 0;
    value[7:0] = 8'(conn);
    value[9:8] = 2'(kind);
    value[25:10] = cid;
    value[35:26] = ttag;
    value[67:36] = offset;
    value[83:68] = length;
    value[84] = last_pdu;
    value[85] = abort;
    value[89:86] = epoch;
    return value;
  endfunction

  // One PDU as the model has seen it on the west port
  class pdu_rec;
    int        id;
    int        conn;
    int        seq;
    bit [3:0]  epoch;
    int        generation;       // teardowns of the connection before the PDU, without the wrap
    octets_t   bytes;
    longint    plen;
    int        hdr_end;
    bit        decided;
    int        reason;
    bit        complete;
    longint    done_order;       // place in completion order, -1 while open
    longint    first_cycle;
    longint    complete_cycle;
    conn_cfg_t cfg;              // settings where the header completed
    int        words;
    longint    last_word;
    bit        ended_early;      // NOSPACE or framing
    int        pages_low;
    int        pages_high;
    bit        holds;
    bit        holding_complete;
    bit [31:0] datal;

    // outcome
    outcome_t  outcome;
    int        drop_reason;
    bit        uncertain;        // a teardown or a staging risk leaves the outcome open
    bit        may_vanish;       // may have been discarded whole
    bit        may_cut;
    bit        alt_fenced;
    bit        alt_nospace;
    bit        loose_ids;        // header incomplete when the uncertainty began
    bit        ids_undefined;    // a teardown may end it before its header is complete
    bit        by_open;          // ended by an open command
    bit        in_dma;
    bit        in_cap;
    bit        in_float;

    // expected east and capsule output
    bit [95:0] desc;
    octets_t   payload;
    int        dma_beats;
    bit [255:0] sqe[2];

    // observed
    int        dma_seen;
    bit        dma_done;
    bit        dma_cut;
    bit        dma_skipped;
    int        cap_seen;
    bit        cap_skipped;
    longint    cap_offer_cycle;  // first SQE beat first offered, -1 before
    longint    last_beat_cycle;  // last beat taken on either port
    longint    cap_done_cycle;
    bit        evt_seen;
    int        evt_reason;
    longint    evt_cycle;
    longint    evt_offer_cycle;  // event first offered, -1 before
    bit        gone;             // lost to a core reset

    function new(int pdu_id, int conn_number, int order, bit [3:0] pdu_epoch);
      id = pdu_id;
      conn = conn_number;
      seq = order;
      epoch = pdu_epoch;
      decided = 0;
      reason = 0;
      complete = 0;
      done_order = -1;
      first_cycle = 0;
      complete_cycle = 0;
      words = 0;
      ended_early = 0;
      pages_low = 0;
      pages_high = 0;
      holds = 0;
      holding_complete = 0;
      datal = 0;
      drop_reason = 0;
      uncertain = 0;
      may_vanish = 0;
      may_cut = 0;
      alt_fenced = 0;
      alt_nospace = 0;
      loose_ids = 0;
      ids_undefined = 0;
      by_open = 0;
      in_dma = 0;
      in_cap = 0;
      in_float = 0;
      desc = 0;
      dma_beats = 0;
      dma_seen = 0;
      dma_done = 0;
      dma_cut = 0;
      dma_skipped = 0;
      cap_seen = 0;
      cap_skipped = 0;
      cap_offer_cycle = -1;
      last_beat_cycle = -1;
      cap_done_cycle = 0;
      evt_seen = 0;
      evt_reason = 0;
      evt_cycle = -1;
      evt_offer_cycle = -1;
      gone = 0;
      plen = -1;
      hdr_end = -1;
      last_word = -1;
      outcome = OUT_NONE;
    endfunction

    function octet_t ptype();
      return bytes.size() > 0 ? bytes[0] : 8'h00;
    endfunction

    function bit [15:0] cid();
      if (ptype() == PDU_CAPSULE)
        return bytes.size() >= 12 ? 16'(get_le(bytes, 10, 2)) : 16'h0;
      if (ptype() == PDU_H2CDATA || ptype() == PDU_TERM)
        return bytes.size() >= 10 ? 16'(get_le(bytes, 8, 2)) : 16'h0;
      return 0;
    endfunction

    function bit [9:0] ttag();
      if (ptype() == PDU_H2CDATA && bytes.size() >= 12)
        return 10'(get_le(bytes, 10, 2));
      return 0;
    endfunction

    function bit released();
      return dma_seen > 0 || dma_cut || cap_seen > 0;
    endfunction

    function bit resolved();
      return released() || evt_seen || gone;
    endfunction

    function bit finished();
      return dma_done || dma_cut || evt_seen || gone || in_cap && cap_seen == 2 && !in_dma;
    endfunction

    function string name();
      return $sformatf("pdu %0d (conn %0d seq %0d type %02h epoch %0d)", id, conn, seq, ptype(), epoch);
    endfunction

    function bit [511:0] beat_data(int index);
      bit [511:0] value;
      value = 0;
      for (int lane = 0; lane < 64; lane++)
        if (64 * index + lane < payload.size())
          value[8*lane +: 8] = payload[64*index + lane];
      return value;
    endfunction

    function bit [63:0] beat_keep(int index);
      int count;
      count = payload.size() - 64 * index;
      if (count >= 64)
        return '1;
      return (64'h1 << count) - 1;
    endfunction
  endclass

  // Connection state as the model keeps it
  class conn_rec;
    bit        enable;
    bit        valid;
    bit [3:0]  epoch;
    conn_cfg_t cfg;
    conn_cfg_t seg_cfg;
    bit        faulted;
    pdu_rec    cur;
    longint    skip;             // bytes left of a PDU ended by NOSPACE
    int        next_seq;
    int        next_lane;        // -1 when unknown
    longint    word;
    bit        td_window;
    bit [3:0]  td_old_epoch;
    longint    td_start_cycle;
    longint    fence_cycle;      // cycle of the teardown event, -1 before
    int        generation;       // teardown events seen
    int        last_event_seq;

    function new();
      enable = 0;
      valid = 0;
      epoch = 0;
      cfg = '{default: 0};
      seg_cfg = '{default: 0};
      faulted = 0;
      cur = null;
      skip = 0;
      next_seq = 0;
      next_lane = -1;
      word = 0;
      td_window = 0;
      td_old_epoch = 0;
      td_start_cycle = 0;
      fence_cycle = -1;
      generation = 0;
      last_event_seq = -1;
    endfunction

    function bit is_open();
      return enable && valid;
    endfunction
  endclass

  // Scoreboard
  class rxv_scoreboard;
    conn_rec   conns[256];
    credit_t   credit[1024];
    pdu_rec    all[$];           // every PDU of this reset period, in start order
    pdu_rec    dma_q[$];
    pdu_rec    cap_q[$];
    pdu_rec    evt_q[$];         // certain drop and termination events, completion order
    pdu_rec    evt_float[$];     // events that may come or not, matched out of order
    bit [63:0] fault_q[$];
    bit [63:0] fault_alt_q[$];   // the same event with the id fields filled in
    int        td_q[$];
    pdu_rec    dma_cur;
    pdu_rec    cap_cur;
    bit        cap_on_offer;
    bit [255:0] cap_offer_data;
    bit [7:0]  cap_offer_conn;
    bit        cap_offer_last;
    longint    cap_offer_since;   // cycle in which the beat on offer was first offered
    int        next_id;
    longint    next_done;
    longint    cycle;
    int        errors;
    int        max_errors_shown;
    bit        quiet;
    int        trace_conn;        // -1: no trace, 256: every connection
    bit        r2t_in_teardown;   // a test offers R2Ts of a connection being torn down
    int        held_low;          // pages surely held by open PDUs
    int        held_high;         // pages that may be held by any PDU
    int        complete_holding;  // complete PDUs not yet retired

    // counters, certain and uncertain parts
    longint    cnt_released;
    longint    cnt_released_maybe;
    longint    cnt_dropped;
    longint    cnt_dropped_maybe;
    longint    cnt_discarded;
    longint    cnt_discarded_maybe;
    longint    cnt_overwrites;
    longint    cnt_overwrites_maybe;

    // statistics
    int        stat_released;
    int        stat_dropped[16];
    int        stat_terms;
    int        stat_faults;
    int        stat_cut;
    int        stat_fenced;
    int        stat_vanished;
    int        stat_nospace_risk;
    longint    stat_dma_beats;
    longint    stat_cap_beats;
    int        stat_data_early;   // capsule data begun before the SQE's second beat was taken
    int        stat_data_first;   // and before its first
    int        stat_data_dropped; // in-capsule data lost to a teardown after its SQE left

    function new();
      for (int i = 0; i < 256; i++)
        conns[i] = new();
      next_id = 0;
      next_done = 0;
      cycle = 0;
      errors = 0;
      max_errors_shown = 30;
      quiet = 0;
      trace_conn = -1;
      r2t_in_teardown = 0;
      stat_released = 0;
      stat_dropped = '{default: 0};
      stat_terms = 0;
      stat_faults = 0;
      stat_cut = 0;
      stat_fenced = 0;
      stat_vanished = 0;
      stat_nospace_risk = 0;
      stat_dma_beats = 0;
      stat_cap_beats = 0;
      stat_data_early = 0;
      stat_data_first = 0;
      stat_data_dropped = 0;
      reset_state();
    endfunction

    function bit tracing(int conn);
      return trace_conn == 256 || trace_conn == conn;
    endfunction

    function void add_float(pdu_rec p);
      if (p.in_float)
        return;
      p.in_float = 1;
      evt_float.push_back(p);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors_shown && !quiet)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // RESET
    function void reset_state();
      for (int i = 0; i < 256; i++) begin
        conns[i].enable = 0;
        conns[i].valid = 0;
        conns[i].epoch = 0;
        conns[i].faulted = 0;
        conns[i].cur = null;
        conns[i].skip = 0;
        conns[i].td_window = 0;
        conns[i].fence_cycle = -1;
        conns[i].last_event_seq = -1;
        conns[i].next_lane = -1;
      end
      for (int i = 0; i < 1024; i++)
        credit[i].valid = 0;
      foreach (all[i])
        if (!all[i].resolved())
          all[i].gone = 1;
      all.delete();
      dma_q.delete();
      cap_q.delete();
      evt_q.delete();
      evt_float.delete();
      fault_q.delete();
      fault_alt_q.delete();
      td_q.delete();
      held_low = 0;
      held_high = 0;
      complete_holding = 0;
      dma_cur = null;
      cap_cur = null;
      cap_on_offer = 0;
      cap_offer_data = 0;
      cap_offer_conn = 0;
      cap_offer_last = 0;
      cap_offer_since = -1;
      cnt_released = 0;
      cnt_released_maybe = 0;
      cnt_dropped = 0;
      cnt_dropped_maybe = 0;
      cnt_discarded = 0;
      cnt_discarded_maybe = 0;
      cnt_overwrites = 0;
      cnt_overwrites_maybe = 0;
    endfunction

    // A core reset ends every PDU in flight without output. The bench calls
    // this once the reset has reached the core.
    function void core_reset();
      reset_state();
    endfunction

    // CONFIGURATION
    function void command(int conn, int kind, conn_cfg_t cfg);
      conn_rec c;
      c = conns[conn];
      case (kind)
        CMD_OPEN: begin
          if (c.cur != null)
            fail($sformatf("bench: open of connection %0d with a PDU in progress", conn));
          c.cfg = cfg;
          c.enable = 1;
          c.valid = 1;
          c.cur = null;
          c.skip = 0;
          c.faulted = 0;
        end
        CMD_CONFIGURE:
          c.cfg = cfg;
        CMD_DISABLE:
          c.enable = 0;
        default: ;
      endcase
    endfunction

    // An open command ends the connection's open PDU, which is then dropped
    // as FENCED with its event, in completion order like any other drop. A
    // header check that already failed keeps its own reason, as at a teardown.
    function void abandon_open(int conn);
      conn_rec c;
      pdu_rec p;
      c = conns[conn];
      p = c.cur;
      if (p == null)
        return;
      pages_complete(p);
      p.ended_early = 1;
      p.by_open = 1;
      p.complete = 1;
      p.done_order = next_done++;
      p.complete_cycle = cycle;
      p.outcome = OUT_DROP;
      p.drop_reason = p.decided && p.reason != RSN_PASS ? p.reason : RSN_FENCED;
      if (p.bytes.size() < (p.ptype() == PDU_CAPSULE ? 12 : 20))
        p.loose_ids = 1;
      if (p.uncertain) begin
        add_float(p);
        cnt_dropped_maybe++;
      end else begin
        evt_q.push_back(p);
        cnt_dropped++;
      end
      c.cur = null;
      c.skip = 0;
    endfunction

    // R2T ISSUE
    function void take_r2t(int conn, int ttag, bit [15:0] cccid, bit [31:0] offset, bit [31:0] length);
      credit_t entry;
      entry = credit[ttag];
      if (conns[conn].td_window && !r2t_in_teardown)
        fail($sformatf("bench: R2T for connection %0d during its teardown", conn));
      if (entry.valid) begin
        if (conns[entry.conn].td_window)
          cnt_overwrites_maybe++;
        else
          cnt_overwrites++;
      end
      if (length == 0) begin
        credit[ttag].valid = 0;
        return;
      end
      entry.valid = 1;
      entry.conn = 8'(conn);
      entry.epoch = conns[conn].epoch;
      entry.cccid = cccid;
      entry.expected = offset;
      entry.remaining = length;
      credit[ttag] = entry;
    endfunction

    // WEST BEATS
    function void take_beat(tcp_beat_t beat);
      conn_rec c;
      int first_lane;
      int last_lane;
      octets_t lanes;
      bit new_word;

      c = conns[beat.conn];
      if (tracing(beat.conn))
        $display("trace %0d: west beat conn %0d keep %h sos %0d eos %0d open %0d", cycle, beat.conn, beat.keep, beat.sos,
                 beat.eos, c.is_open());
      if (beat.keep == 0) begin
        fail("bench: west beat with no lane marked");
        return;
      end
      first_lane = -1;
      last_lane = -1;
      for (int lane = 0; lane < 64; lane++)
        if (beat.keep[lane]) begin
          if (first_lane < 0)
            first_lane = lane;
          else if (last_lane != lane - 1)
            fail("bench: west keep not contiguous");
          last_lane = lane;
          lanes.push_back(beat.data[8*lane +: 8]);
        end
      if (c.next_lane >= 0 && first_lane != c.next_lane)
        fail($sformatf("bench: connection %0d byte in lane %0d, expected lane %0d", beat.conn, first_lane, c.next_lane));
      if (!beat.sos && first_lane != 0)
        fail("bench: west beat inside a segment does not start at lane 0");
      if (!beat.eos && last_lane != 63)
        fail("bench: west beat inside a segment does not end at lane 63");
      c.next_lane = (last_lane + 1) % 64;
      new_word = first_lane == 0;
      if (new_word)
        c.word++;
      if (beat.sos)
        c.seg_cfg = c.cfg;

      // not open, framing fault or teardown in progress
      if (!c.is_open()) begin
        cnt_discarded++;
        return;
      end
      if (c.faulted) begin
        cnt_discarded_maybe++;
        return;
      end
      if (c.td_window || c.skip > 0)
        cnt_discarded_maybe++;

      for (int i = 0; i < lanes.size(); i++)
        take_byte(c, beat.conn, lanes, i);
    endfunction

    function void take_byte(conn_rec c, int conn, octets_t lanes, int index);
      pdu_rec p;
      int count;

      if (c.faulted)
        return;
      if (c.skip > 0) begin
        c.skip--;
        return;
      end

      // first byte of a PDU
      if (c.cur == null) begin
        p = new(next_id++, conn, c.next_seq++, c.epoch);
        p.generation = c.generation;
        p.first_cycle = cycle;
        if (c.td_window) begin
          p.uncertain = 1;
          p.may_vanish = 1;
          p.alt_fenced = 1;
          p.may_cut = 1;
          p.ids_undefined = 1;
          add_float(p);
        end
        c.cur = p;
        all.push_back(p);
      end
      p = c.cur;
      p.bytes.push_back(lanes[index]);
      count = p.bytes.size();
      if (p.last_word != c.word) begin
        p.last_word = c.word;
        p.words++;
        grow_pages(p);
        check_space(p);
        if (c.cur == null)
          return;
      end

      // PLEN decides the framing
      if (count == 8) begin
        p.plen = get_le(p.bytes, 4, 4);
        if (p.plen < PLEN_MIN || p.plen > PLEN_MAX) begin
          framing_fault(c, p, lanes, index);
          return;
        end
        p.hdr_end = table_hlen(p.ptype()) + (p.bytes[1][0] ? 4 : 0);
        if (p.hdr_end > p.plen)
          p.hdr_end = int'(p.plen);
      end
      if (count >= 8 && !p.decided && count == p.hdr_end)
        decide(p);
      if (count >= 8 && count == p.plen) begin
        if (!p.decided)
          decide(p);
        complete(p);
        c.cur = null;
      end
    endfunction

    function void framing_fault(conn_rec c, pdu_rec p, octets_t lanes, int index);
      bit [15:0] cid;
      bit [9:0] ttag;
      octets_t head;

      head = p.bytes;
      for (int i = index + 1; i < lanes.size() && head.size() < 24; i++)
        head.push_back(lanes[i]);
      cid = 0;
      ttag = 0;
      if ((p.ptype() == PDU_H2CDATA || p.ptype() == PDU_TERM) && head.size() >= 10)
        cid = 16'(get_le(head, 8, 2));
      if (p.ptype() == PDU_CAPSULE && head.size() >= 12)
        cid = 16'(get_le(head, 10, 2));
      if (p.ptype() == PDU_H2CDATA && head.size() >= 12)
        ttag = 10'(get_le(head, 10, 2));
      fault_q.push_back(make_event(EVT_FAULT, 0, p.conn, c.epoch, p.ptype(), 0, 0));
      fault_alt_q.push_back(make_event(EVT_FAULT, 0, p.conn, c.epoch, p.ptype(), cid, ttag));
      free_pages(p);
      p.ended_early = 1;
      p.outcome = OUT_NONE;
      p.complete = 1;
      p.done_order = next_done++;
      c.faulted = 1;
      c.cur = null;
      cnt_dropped_maybe++;
      stat_faults++;
    endfunction

    // STAGING SPACE
    // The bank of a PDU's first word is not visible at the ports, so each
    // PDU's page count is known only to within one page. The low bound counts
    // open PDUs that surely hold pages, the high bound every PDU not yet out.
    function void grow_pages(pdu_rec p);
      int low;
      int high;
      if (p.evt_seen)
        return;
      low = (p.words + 3) / 4;
      high = (p.words + 6) / 4;
      if (!p.holds) begin
        p.holds = 1;
        p.pages_low = 0;
        p.pages_high = 0;
      end
      if (!p.may_vanish && !p.complete)
        held_low += low - p.pages_low;
      held_high += high - p.pages_high;
      p.pages_low = low;
      p.pages_high = high;
    endfunction

    function void pages_complete(pdu_rec p);
      if (!p.holds || p.holding_complete)
        return;
      p.holding_complete = 1;
      complete_holding++;
      if (!p.may_vanish)
        held_low -= p.pages_low;
    endfunction

    function void free_pages(pdu_rec p);
      if (!p.holds)
        return;
      if (p.holding_complete)
        complete_holding--;
      else if (!p.may_vanish)
        held_low -= p.pages_low;
      held_high -= p.pages_high;
      p.holds = 0;
      p.holding_complete = 0;
    endfunction

    function void check_space(pdu_rec p);
      bit others_at_risk;
      if (tracing(p.conn))
        $display("trace %0d: %s has %0d words, staging holds %0d to %0d pages", cycle, p.name(), p.words, held_low,
                 held_high);
      if (held_high <= PAGES)
        return;
      others_at_risk = 0;
      foreach (evt_float[i])
        if (evt_float[i] != p && evt_float[i].alt_nospace && !evt_float[i].resolved())
          others_at_risk = 1;
      foreach (all[i])
        if (all[i] != p && all[i].alt_nospace && !all[i].complete)
          others_at_risk = 1;
      if (held_low > PAGES && complete_holding == 0 && !others_at_risk) begin
        nospace(conns[p.conn], p);
        return;
      end
      if (!p.alt_nospace) begin
        p.alt_nospace = 1;
        p.uncertain = 1;
        stat_nospace_risk++;
        add_float(p);
      end
    endfunction

    function void nospace(conn_rec c, pdu_rec p);
      free_pages(p);
      p.ended_early = 1;
      p.complete = 1;
      p.done_order = next_done++;
      p.complete_cycle = cycle;
      p.outcome = OUT_DROP;
      p.drop_reason = RSN_NOSPACE;
      if (p.plen > 0)
        c.skip = p.plen - p.bytes.size();
      else
        c.faulted = 1;
      c.cur = null;
      if (p.uncertain)
        add_float(p);
      else
        evt_q.push_back(p);
      cnt_dropped++;
    endfunction

    // ADMISSION
    function int format_check(pdu_rec p);
      int hlen;
      int hd;
      int dd;
      int pdo;
      longint plen;
      octet_t flags;
      longint data_len;

      hlen = table_hlen(p.ptype());
      flags = p.bytes[1];
      hd = flags[0] ? 4 : 0;
      dd = flags[1] ? 4 : 0;
      pdo = p.bytes[3];
      plen = p.plen;
      if (p.bytes[2] != hlen)
        return RSN_FORMAT;
      if (p.ptype() != PDU_TERM && flags[0] != p.cfg.hdgst_en)
        return RSN_FORMAT;
      case (p.ptype())
        PDU_H2CDATA: begin
          data_len = plen - pdo - dd;
          if (flags[1] != p.cfg.ddgst_en || pdo < hlen + hd || pdo > plen - dd || data_len < 1)
            return RSN_FORMAT;
          if (get_le(p.bytes, 10, 2) >> 10 != 0)
            return RSN_FORMAT;
          if (longint'(get_le(p.bytes, 16, 4)) != data_len)
            return RSN_FORMAT;
        end
        PDU_CAPSULE: begin
          if (plen > hlen + hd) begin
            if (flags[1] != p.cfg.ddgst_en || pdo < hlen + hd || pdo > plen - dd)
              return RSN_FORMAT;
          end else if (plen == hlen + hd) begin
            if (pdo != 0 || flags[1])
              return RSN_FORMAT;
          end else begin
            return RSN_FORMAT;
          end
        end
        PDU_TERM: begin
          if (flags != 0 || plen > TERM_PLEN_MAX)
            return RSN_FORMAT;
        end
        default: ;
      endcase
      return RSN_PASS;
    endfunction

    function void decide(pdu_rec p);
      int hlen;
      int reason;
      credit_t entry;
      int tag;
      bit [31:0] datal;
      bit short_header;

      // A configure command between two segments of the PDU changes the settings, and the checks
      // take those of the segment that carries the header's last byte.
      p.decided = 1;
      p.cfg = conns[p.conn].seg_cfg;
      hlen = table_hlen(p.ptype());
      reason = RSN_PASS;
      short_header = p.plen < hlen + (p.bytes[1][0] ? 4 : 0);
      if (p.bytes[1][0] && !short_header && crc32c(p.bytes, 0, hlen) != get_le(p.bytes, hlen, 4))
        reason = RSN_HDGST;
      else if (p.ptype() != PDU_H2CDATA && p.ptype() != PDU_CAPSULE && p.ptype() != PDU_TERM)
        reason = RSN_TYPE;
      else if (short_header)
        reason = RSN_FORMAT;
      else
        reason = format_check(p);

      // credit and in-capsule limits
      if (reason == RSN_PASS && p.ptype() == PDU_H2CDATA) begin
        tag = int'(get_le(p.bytes, 10, 2) & 32'h3FF);
        entry = credit[tag];
        datal = get_le(p.bytes, 16, 4);
        p.datal = datal;
        if (!entry.valid || entry.conn != p.conn)
          reason = RSN_TAG;
        else if (entry.epoch != p.epoch)
          reason = RSN_EPOCH;
        else if (entry.cccid != 16'(get_le(p.bytes, 8, 2)))
          reason = RSN_CCCID;
        else if (entry.expected != get_le(p.bytes, 12, 4))
          reason = RSN_OFFSET;
        else if (datal > entry.remaining || datal > 32'(p.cfg.maxh2c))
          reason = RSN_LENGTH;
        if (reason == RSN_PASS) begin
          entry.expected += datal;
          entry.remaining -= datal;
          if (entry.remaining == 0)
            entry.valid = 0;
          credit[tag] = entry;
        end
      end
      if (reason == RSN_PASS && p.ptype() == PDU_CAPSULE && p.plen > hlen + (p.bytes[1][0] ? 4 : 0)) begin
        if (p.plen - p.bytes[3] - (p.bytes[1][1] ? 4 : 0) > longint'(p.cfg.icd_limit))
          reason = RSN_LENGTH;
      end
      p.reason = reason;
    endfunction

    // COMPLETION
    function void complete(pdu_rec p);
      int pdo;
      int dd;
      longint data_len;
      conn_rec c;

      c = conns[p.conn];
      pages_complete(p);
      p.complete = 1;
      p.done_order = next_done++;
      p.complete_cycle = cycle;
      pdo = p.bytes[3];
      if (tracing(p.conn))
        $display("trace %0d: %s complete, plen %0d, check %s", cycle, p.name(), p.plen, reason_name(p.reason));
      dd = p.bytes[1][1] ? 4 : 0;
      if (p.reason != RSN_PASS) begin
        p.outcome = OUT_DROP;
        p.drop_reason = p.reason;
      end else if (p.ptype() == PDU_TERM) begin
        p.outcome = OUT_TERM;
      end else begin
        data_len = (p.ptype() == PDU_CAPSULE && p.plen == table_hlen(p.ptype()) + (p.bytes[1][0] ? 4 : 0)) ? 0 : p.plen - pdo - dd;
        if (dd != 0 && data_len > 0 && crc32c(p.bytes, pdo, int'(data_len)) != get_le(p.bytes, int'(p.plen) - 4, 4)) begin
          p.outcome = OUT_DROP;
          p.drop_reason = RSN_DDGST;
        end else begin
          p.outcome = OUT_RELEASE;
          for (int i = 0; i < data_len; i++)
            p.payload.push_back(p.bytes[pdo + i]);
        end
      end

      // expected output
      case (p.outcome)
        OUT_RELEASE: begin
          p.dma_beats = (p.payload.size() + 63) / 64;
          if (p.ptype() == PDU_H2CDATA)
            p.desc = make_desc(p.conn, 0, p.cid(), p.ttag(), get_le(p.bytes, 12, 4), 16'(p.payload.size()),
                               p.bytes[1][2], 0, p.epoch);
          else
            p.desc = make_desc(p.conn, 1, p.cid(), 0, 0, 16'(p.payload.size()), 0, 0, p.epoch);
          if (p.ptype() == PDU_CAPSULE) begin
            for (int half = 0; half < 2; half++)
              for (int i = 0; i < 32; i++)
                p.sqe[half][8*i +: 8] = p.bytes[8 + 32 * half + i];
            p.in_cap = 1;
            cap_q.push_back(p);
          end
          if (p.dma_beats > 0) begin
            p.in_dma = 1;
            dma_q.push_back(p);
          end
          if (p.uncertain) begin
            add_float(p);
            cnt_released_maybe++;
            cnt_dropped_maybe++;
          end else begin
            cnt_released++;
          end
        end
        OUT_DROP: begin
          if (p.uncertain) begin
            add_float(p);
            cnt_dropped_maybe++;
          end else begin
            evt_q.push_back(p);
            cnt_dropped++;
          end
        end
        OUT_TERM: begin
          if (p.uncertain) begin
            add_float(p);
            cnt_dropped_maybe++;
          end else begin
            evt_q.push_back(p);
          end
          cnt_released_maybe++;
        end
        default: ;
      endcase
    endfunction

    // TEARDOWN
    // Step 1 happens at a time the ports do not show, between the register
    // write and the event. Every PDU of the connection that is not yet out
    // may therefore be released, cut or fenced, and one that starts in the
    // window may be discarded whole.
    function void teardown_begin(int conn);
      conn_rec c;
      c = conns[conn];
      if (tracing(conn))
        $display("trace %0d: teardown of connection %0d begins", cycle, conn);
      if (c.td_window)
        fail($sformatf("bench: second teardown of connection %0d before the first ended", conn));
      c.td_window = 1;
      c.td_old_epoch = c.epoch;
      c.td_start_cycle = cycle;
      foreach (all[i]) begin
        pdu_rec p;
        p = all[i];
        if (p.conn != conn || p.finished() || p.ended_early && p.outcome == OUT_NONE)
          continue;
        make_uncertain(p);
      end
    endfunction

    function void make_uncertain(pdu_rec p);
      if (!p.complete && p.bytes.size() < table_hlen(p.ptype()))
        p.ids_undefined = 1;
      p.alt_fenced = 1;
      p.may_cut = 1;
      if (p.uncertain)
        return;
      p.uncertain = 1;
      if (!p.complete) begin
        add_float(p);
        return;
      end
      for (int i = 0; i < evt_q.size(); i++)
        if (evt_q[i] == p) begin
          evt_q.delete(i);
          break;
        end
      add_float(p);
      case (p.outcome)
        OUT_RELEASE: begin
          cnt_released--;
          cnt_released_maybe++;
          cnt_dropped_maybe++;
        end
        OUT_DROP: begin
          cnt_dropped--;
          cnt_dropped_maybe++;
        end
        OUT_TERM:
          cnt_dropped_maybe++;
        default: ;
      endcase
    endfunction

    // The teardown event: step 1 is certainly over, so an open PDU ended
    // there and the connection takes no bytes until it is opened again.
    function void teardown_end(int conn, bit [3:0] new_epoch);
      conn_rec c;
      pdu_rec p;
      c = conns[conn];
      if (!c.td_window) begin
        fail($sformatf("teardown event for connection %0d that was not torn down", conn));
        return;
      end
      if (new_epoch != c.td_old_epoch + 4'd1)
        fail($sformatf("teardown event for connection %0d gives epoch %0d, expected %0d", conn, new_epoch, c.td_old_epoch + 4'd1));
      p = c.cur;
      if (p != null) begin
        pages_complete(p);
        p.ended_early = 1;
        p.complete = 1;
        p.done_order = next_done++;
        p.complete_cycle = cycle;
        p.outcome = OUT_DROP;
        p.drop_reason = p.decided && p.reason != RSN_PASS ? p.reason : RSN_FENCED;
        add_float(p);
        cnt_dropped_maybe++;
      end
      c.cur = null;
      c.skip = 0;
      c.faulted = 0;

      // Step 4 is over, so a capsule of the old epoch whose SQE has left and
      // none of whose data has reached the east port has lost that data.
      foreach (all[i]) begin
        p = all[i];
        if (p.conn == conn && p.generation == c.generation && p.in_cap && p.cap_seen == 2 && p.in_dma &&
            p.dma_seen == 0 && !p.dma_cut && !p.dma_skipped)
          drop_capsule_data(p);
      end

      c.epoch = c.td_old_epoch + 4'd1;
      c.valid = 0;
      c.td_window = 0;
      c.fence_cycle = cycle;
      c.generation++;
      for (int i = 0; i < 1024; i++)
        if (credit[i].valid && credit[i].conn == conn && credit[i].epoch != c.epoch)
          credit[i].valid = 0;
    endfunction

    function void drop_capsule_data(pdu_rec p);
      for (int i = 0; i < dma_q.size(); i++)
        if (dma_q[i] == p) begin
          dma_q.delete(i);
          break;
        end
      p.dma_skipped = 1;
      free_pages(p);
      stat_data_dropped++;
    endfunction

    // EAST OUTPUT
    function bit dma_beat_matches(pdu_rec p, int index, bit [511:0] data, bit [63:0] keep, bit [95:0] desc, bit last);
      bit [63:0] want_keep;
      bit [511:0] mask;
      want_keep = p.beat_keep(index);
      for (int lane = 0; lane < 64; lane++)
        mask[8*lane +: 8] = {8{want_keep[lane]}};
      return keep == want_keep && desc == p.desc && last == (index == p.dma_beats - 1) &&
             (data & mask) == (p.beat_data(index) & mask);
    endfunction

    function int first_bad_lane(pdu_rec p, int index, bit [511:0] data);
      bit [511:0] want;
      bit [63:0] keep;
      want = p.beat_data(index);
      keep = p.beat_keep(index);
      for (int lane = 0; lane < 64; lane++)
        if (keep[lane] && data[8*lane +: 8] != want[8*lane +: 8])
          return lane;
      return -1;
    endfunction

    function bit abort_beat_matches(pdu_rec p, bit [511:0] data, bit [63:0] keep, bit [95:0] desc, bit last);
      bit [95:0] want;
      want = p.desc;
      want[85] = 1;
      return last && keep == 0 && data == 0 && desc == want;
    endfunction

    // The bench gives the cycle in which the beat was first offered. Calls
    // without it stand for a beat offered in the cycle that it is taken.
    function void see_dma(bit [511:0] data, bit [63:0] keep, bit [95:0] desc, bit last, longint offered = -1);
      pdu_rec p;
      conn_rec c;

      if (offered < 0)
        offered = cycle;
      stat_dma_beats++;
      c = conns[desc[7:0]];
      if (tracing(desc[7:0]))
        $display("trace %0d: east beat conn %0d kind %0d ttag %0d offset %0d length %0d last %0d abort %0d", cycle,
                 desc[7:0], desc[9:8], desc[35:26], desc[67:36], desc[83:68], last, desc[85]);
      if (c.fence_cycle >= 0 && desc[89:86] != c.epoch)
        fail($sformatf("east beat of connection %0d epoch %0d after its teardown event (epoch %0d)",
                       desc[7:0], desc[89:86], c.epoch));

      // a release in progress
      if (dma_cur != null) begin
        p = dma_cur;
        p.last_beat_cycle = cycle;
        if (dma_beat_matches(p, p.dma_seen, data, keep, desc, last)) begin
          p.dma_seen++;
          if (p.dma_seen == p.dma_beats) begin
            p.dma_done = 1;
            east_done(p);
            dma_cur = null;
          end
          return;
        end
        if (p.may_cut && abort_beat_matches(p, data, keep, desc, last)) begin
          p.dma_cut = 1;
          stat_cut++;
          east_done(p);
          dma_cur = null;
          return;
        end
        if (desc == p.desc && keep == p.beat_keep(p.dma_seen) && last == (p.dma_seen == p.dma_beats - 1)) begin
          fail($sformatf("east beat %0d of %s: payload differs from lane %0d on", p.dma_seen, p.name(),
                         first_bad_lane(p, p.dma_seen, data)));
          p.dma_seen++;
          if (p.dma_seen == p.dma_beats) begin
            p.dma_done = 1;
            east_done(p);
            dma_cur = null;
          end
          return;
        end
        fail($sformatf("east beat %0d of %s: got desc %h keep %h last %0d, expected desc %h keep %h last %0d",
                       p.dma_seen, p.name(), desc, keep, last, p.desc, p.beat_keep(p.dma_seen), p.dma_seen == p.dma_beats - 1));
        dma_cur = null;
        return;
      end

      // the next release in completion order
      while (dma_q.size() > 0) begin
        p = dma_q[0];
        if (p.evt_seen || p.cap_skipped || p.gone) begin
          void'(dma_q.pop_front());
          p.dma_skipped = 1;
          continue;
        end
        if (dma_beat_matches(p, 0, data, keep, desc, last)) begin
          void'(dma_q.pop_front());
          check_capsule_first(p, offered);
          p.last_beat_cycle = cycle;
          p.dma_seen = 1;
          if (p.dma_beats == 1) begin
            p.dma_done = 1;
            east_done(p);
          end else begin
            dma_cur = p;
          end
          return;
        end
        if (desc == p.desc && keep == p.beat_keep(0) && last == (p.dma_beats == 1)) begin
          void'(dma_q.pop_front());
          fail($sformatf("first east beat of %s: payload differs from lane %0d on", p.name(),
                         first_bad_lane(p, 0, data)));
          check_capsule_first(p, offered);
          p.last_beat_cycle = cycle;
          p.dma_seen = 1;
          if (p.dma_beats == 1) begin
            p.dma_done = 1;
            east_done(p);
          end else begin
            dma_cur = p;
          end
          return;
        end
        if (p.may_cut && abort_beat_matches(p, data, keep, desc, last)) begin
          void'(dma_q.pop_front());
          check_capsule_first(p, offered);
          p.last_beat_cycle = cycle;
          p.dma_cut = 1;
          stat_cut++;
          east_done(p);
          return;
        end
        if (p.uncertain) begin
          void'(dma_q.pop_front());
          p.dma_skipped = 1;
          continue;
        end
        fail($sformatf("east beat with desc %h keep %h last %0d, expected first beat of %s with desc %h keep %h",
                       desc, keep, last, p.name(), p.desc, p.beat_keep(0)));
        return;
      end
      fail($sformatf("east beat with desc %h that no PDU expects", desc));
    endfunction

    // Ends a release that stopped without its last beat, after the bench has
    // reported it, so that the beats after it are judged on their own.
    function void abandon_release(int conn);
      if (dma_cur == null || dma_cur.conn != conn)
        return;
      dma_cur.dma_cut = 1;
      free_pages(dma_cur);
      dma_cur = null;
    endfunction

    // The first data beat of a capsule may be offered from the cycle after
    // the first SQE beat was first offered, and may be taken before either
    // SQE beat. An SQE beat not yet taken is the one on offer, because it
    // holds until taken.
    function void check_capsule_first(pdu_rec p, longint offered);
      longint sqe_offered;
      if (!p.in_cap)
        return;
      if (p.cap_seen < 2)
        stat_data_early++;
      if (p.cap_seen == 0)
        stat_data_first++;
      sqe_offered = p.cap_offer_cycle;
      if (p.cap_seen == 0)
        sqe_offered = cap_on_offer && cap_offer_data == p.sqe[0] && cap_offer_conn == p.conn && !cap_offer_last ?
                      cap_offer_since : -1;
      if (sqe_offered < 0)
        fail($sformatf("in-capsule data of %s offered in cycle %0d before its first capsule beat", p.name(), offered));
      else if (offered <= sqe_offered)
        fail($sformatf("in-capsule data of %s offered in cycle %0d, not after its first capsule beat (offered in cycle %0d)",
                       p.name(), offered, sqe_offered));
    endfunction

    // A capsule's pages are freed once both of its ports are done.
    function void east_done(pdu_rec p);
      if (!p.in_cap || p.cap_seen == 2)
        free_pages(p);
    endfunction

    // The bench shows the capsule port's offer every cycle, before the
    // transfers of that cycle.
    function void show_cap_offer(bit valid, bit [255:0] data, bit [7:0] conn, bit last, longint since);
      cap_on_offer = valid;
      cap_offer_data = data;
      cap_offer_conn = conn;
      cap_offer_last = last;
      cap_offer_since = since;
    endfunction

    // CAPSULE OUTPUT
    function void see_cap(bit [255:0] data, bit [7:0] conn, bit last, longint offered = -1);
      pdu_rec p;

      if (offered < 0)
        offered = cycle;
      stat_cap_beats++;
      if (tracing(conn))
        $display("trace %0d: capsule beat conn %0d last %0d", cycle, conn, last);
      if (cap_cur != null) begin
        p = cap_cur;
        p.last_beat_cycle = cycle;
        if (data != p.sqe[1] || conn != p.conn || !last)
          fail($sformatf("second capsule beat of %s: got conn %0d last %0d data %h", p.name(), conn, last, data));
        p.cap_seen = 2;
        p.cap_done_cycle = cycle;
        cap_cur = null;
        if (!p.in_dma || p.dma_done || p.dma_cut)
          free_pages(p);
        if (conns[p.conn].fence_cycle >= 0 && p.epoch != conns[p.conn].epoch)
          fail($sformatf("capsule beat of %s after its connection's teardown event", p.name()));
        return;
      end
      while (cap_q.size() > 0) begin
        p = cap_q[0];
        if (p.evt_seen || p.gone) begin
          void'(cap_q.pop_front());
          p.cap_skipped = 1;
          continue;
        end
        if (data == p.sqe[0] && conn == p.conn && !last) begin
          void'(cap_q.pop_front());
          p.cap_seen = 1;
          p.cap_offer_cycle = offered;
          p.last_beat_cycle = cycle;
          cap_cur = p;
          if (conns[p.conn].fence_cycle >= 0 && p.epoch != conns[p.conn].epoch)
            fail($sformatf("capsule beat of %s after its connection's teardown event", p.name()));
          return;
        end
        if (p.uncertain && !(p.in_dma && (p.dma_seen > 0 || p.dma_cut))) begin
          void'(cap_q.pop_front());
          p.cap_skipped = 1;
          continue;
        end
        fail($sformatf("capsule beat conn %0d last %0d, expected the first beat of %s", conn, last, p.name()));
        return;
      end
      fail($sformatf("capsule beat for connection %0d that no PDU expects", conn));
    endfunction

    // EVENTS
    function bit event_matches(pdu_rec p, bit [63:0] value, output int reason);
      bit [63:0] want;
      int kind;
      bit ok_reason;

      kind = value[63:60];
      reason = value[59:56];
      ok_reason = 0;
      if (kind == EVT_DROP) begin
        if ((p.outcome == OUT_DROP || !p.complete && p.decided) && reason == (p.complete ? p.drop_reason : p.reason))
          ok_reason = 1;
        if (p.alt_fenced && reason == RSN_FENCED)
          ok_reason = 1;
        if (p.alt_nospace && reason == RSN_NOSPACE)
          ok_reason = 1;
      end else if (kind == EVT_TERM) begin
        ok_reason = p.outcome == OUT_TERM && reason == 0;
      end
      if (!ok_reason)
        return 0;
      if (value[55:48] != p.conn || value[47:44] != p.epoch || value[43:36] != p.ptype() || value[9:0] != 0)
        return 0;

      // A teardown that ends a PDU before its whole header has arrived
      // leaves cid and ttag undefined.
      if (kind == EVT_DROP && reason == RSN_FENCED && p.ids_undefined)
        return 1;
      if (value[35:20] == p.cid() && value[19:10] == p.ttag())
        return 1;
      return p.loose_ids && (value[35:20] == 0 || value[35:20] == p.cid()) && (value[19:10] == 0 || value[19:10] == p.ttag());
    endfunction

    function void see_event(bit [63:0] value, longint offered = -1);
      int kind;
      int reason;
      pdu_rec p;

      if (offered < 0)
        offered = cycle;
      kind = value[63:60];
      if (tracing(value[55:48]))
        $display("trace %0d: event %h kind %0d reason %s conn %0d", cycle, value, kind, reason_name(value[59:56]), value[55:48]);
      case (kind)
        EVT_DROP, EVT_TERM: begin
          if (evt_q.size() > 0 && event_matches(evt_q[0], value, reason)) begin
            p = evt_q.pop_front();
            check_event_order(p, offered);
            resolve_event(p, reason, offered);
            return;
          end
          for (int i = 0; i < evt_float.size(); ) begin
            p = evt_float[i];
            if (p.resolved()) begin
              evt_float.delete(i);
              p.in_float = 0;
              continue;
            end
            if (event_matches(p, value, reason)) begin
              evt_float.delete(i);
              p.in_float = 0;
              resolve_event(p, reason, offered);
              return;
            end
            i++;
          end
          if (tracing(value[55:48]))
            foreach (evt_float[i])
              if (evt_float[i].conn == value[55:48])
                $display("trace: float %s outcome %0d reason %s complete %0d uncertain %0d fenced %0d resolved %0d",
                         evt_float[i].name(), evt_float[i].outcome, reason_name(evt_float[i].drop_reason),
                         evt_float[i].complete, evt_float[i].uncertain, evt_float[i].alt_fenced, evt_float[i].resolved());
          if (evt_q.size() > 0)
            fail($sformatf("event %h, expected %s of %s", value,
                           evt_q[0].outcome == OUT_TERM ? "termination" : reason_name(evt_q[0].drop_reason), evt_q[0].name()));
          else if (value[59:56] == RSN_NOSPACE)
            fail($sformatf("event %h that no PDU expects, while at most %0d pages can be held (%0d by open PDUs at least)",
                           value, held_high, held_low));
          else
            fail($sformatf("event %h that no PDU expects", value));
        end
        EVT_FAULT: begin
          if (fault_q.size() > 0 && (value == fault_q[0] || value == fault_alt_q[0])) begin
            void'(fault_q.pop_front());
            void'(fault_alt_q.pop_front());
          end else begin
            fail($sformatf("framing fault event %h, expected %h", value, fault_q.size() > 0 ? fault_q[0] : 64'h0));
          end
        end
        EVT_TEARDOWN: begin
          if (value[59:56] != 0 || value[43:0] != 0)
            fail($sformatf("teardown event %h has fields that must be 0", value));
          if (td_q.size() > 0 && td_q[0] == value[55:48]) begin
            void'(td_q.pop_front());
            teardown_end(value[55:48], value[47:44]);
          end else begin
            fail($sformatf("teardown event %h that no teardown expects", value));
          end
        end
        default:
          fail($sformatf("event %h of unknown kind", value));
      endcase
    endfunction

    // A PDU event is offered only after every beat of the releases that
    // completed before its PDU has been taken, on both ports. Releases still
    // waiting that a teardown or a staging risk may drop are left out.
    function void check_event_order(pdu_rec p, longint offered);
      pdu_rec waiting[$];
      waiting = {dma_q, cap_q};
      if (dma_cur != null)
        waiting.push_back(dma_cur);
      if (cap_cur != null)
        waiting.push_back(cap_cur);
      foreach (waiting[i]) begin
        pdu_rec q;
        q = waiting[i];
        if (q.uncertain || q.evt_seen || q.cap_skipped || q.gone || q.done_order > p.done_order)
          continue;
        fail($sformatf("event of %s came before the last beat of the earlier release of %s", p.name(), q.name()));
        return;
      end
      foreach (all[i]) begin
        pdu_rec q;
        q = all[i];
        if (q.done_order < 0 || q.done_order > p.done_order || q.last_beat_cycle < offered)
          continue;
        fail($sformatf("event of %s offered in cycle %0d, before the beat of the earlier release of %s taken in cycle %0d",
                       p.name(), offered, q.name(), q.last_beat_cycle));
        return;
      end
    endfunction

    function void resolve_event(pdu_rec p, int reason, longint offered);
      if (p.released())
        fail($sformatf("%s was released and also reported by an event", p.name()));
      if (p.seq <= conns[p.conn].last_event_seq)
        fail($sformatf("event of %s out of order", p.name()));
      conns[p.conn].last_event_seq = p.seq;
      free_pages(p);
      p.evt_seen = 1;
      p.evt_reason = reason;
      p.evt_cycle = cycle;
      p.evt_offer_cycle = offered;
      if (reason == RSN_FENCED)
        stat_fenced++;
      if (p.outcome == OUT_TERM && reason == 0)
        stat_terms++;
      else
        stat_dropped[reason]++;
    endfunction

    // END OF A RUN
    function int outstanding();
      int count;
      count = fault_q.size() + td_q.size() + (dma_cur != null) + (cap_cur != null);
      foreach (evt_q[i])
        count++;
      foreach (dma_q[i])
        if (!dma_q[i].uncertain)
          count++;
      foreach (cap_q[i])
        if (!cap_q[i].uncertain)
          count++;
      return count;
    endfunction

    function void finish();
      bit stopped[longint];

      foreach (evt_q[i])
        fail($sformatf("expected %s event of %s never came",
                       evt_q[i].outcome == OUT_TERM ? "termination" : reason_name(evt_q[i].drop_reason), evt_q[i].name()));
      foreach (fault_q[i])
        fail($sformatf("expected framing fault event %h never came", fault_q[i]));
      foreach (td_q[i])
        fail($sformatf("expected teardown event of connection %0d never came", td_q[i]));
      if (dma_cur != null)
        fail($sformatf("release of %s stopped after %0d beats", dma_cur.name(), dma_cur.dma_seen));
      if (cap_cur != null)
        fail($sformatf("capsule %s stopped after its first beat", cap_cur.name()));

      // every PDU got exactly one outcome
      foreach (all[i]) begin
        pdu_rec p;
        p = all[i];
        if (p.gone || (p.ended_early && p.outcome == OUT_NONE))
          continue;
        if (!p.complete) begin
          if (!p.may_vanish && conns[p.conn].is_open() && !conns[p.conn].faulted)
            fail($sformatf("%s still open at the end of the run (%0d bytes)", p.name(), p.bytes.size()));
          continue;
        end
        if (p.in_cap && p.cap_seen == 1)
          fail($sformatf("capsule %s gave one beat only", p.name()));
        if (p.in_dma && p.dma_seen > 0 && !p.dma_done && !p.dma_cut)
          fail($sformatf("release of %s incomplete", p.name()));
        if (!p.resolved()) begin
          if (p.may_vanish) begin
            stat_vanished++;
            continue;
          end
          case (p.outcome)
            OUT_RELEASE:
              fail($sformatf("%s was never released", p.name()));
            OUT_DROP:
              fail($sformatf("%s was never reported as dropped (%s)", p.name(), reason_name(p.drop_reason)));
            OUT_TERM:
              fail($sformatf("%s termination event never came", p.name()));
            default: ;
          endcase
        end
        if (p.in_cap && p.cap_seen == 0 && p.in_dma && p.dma_seen > 0)
          fail($sformatf("%s gave in-capsule data without its capsule", p.name()));
        if (p.released() && !p.evt_seen)
          stat_released++;
      end

      // once a PDU of an epoch is fenced, no later one of that epoch is
      // released; the key counts teardowns, so an epoch that wrapped is new.
      // A PDU ended by an open command was not fenced by a teardown.
      foreach (all[i]) begin
        pdu_rec p;
        longint key;
        p = all[i];
        key = longint'(p.conn) * 64'h1_0000_0000 + longint'(p.generation);
        if (stopped.exists(key) && p.released())
          fail($sformatf("%s released after an earlier PDU of its epoch was fenced", p.name()));
        if (p.uncertain && !p.by_open && (p.evt_seen && p.evt_reason == RSN_FENCED || p.dma_cut || p.complete && !p.resolved() && p.may_vanish))
          stopped[key] = 1;
      end
    endfunction

    // Counter check against a register value
    function void check_count(string name, longint value, longint certain, longint maybe);
      if (value < certain || value > certain + maybe)
        fail($sformatf("%s reads %0d, expected %0d%s", name, value, certain,
                       maybe > 0 ? $sformatf(" to %0d", certain + maybe) : ""));
    endfunction

    function void report();
      $display("model: %0d PDUs, %0d released, %0d terminations, %0d framing faults, %0d cut, %0d fenced, %0d discarded whole",
               next_id, stat_released, stat_terms, stat_faults, stat_cut, stat_fenced, stat_vanished);
      for (int r = 1; r < 12; r++)
        if (stat_dropped[r] != 0)
          $display("model: dropped %s %0d", reason_name(r), stat_dropped[r]);
      $display("model: %0d east beats, %0d capsule beats, %0d staging risks", stat_dma_beats, stat_cap_beats, stat_nospace_risk);
      $display("model: %0d capsules began their data before the last SQE beat was taken, %0d before the first",
               stat_data_early, stat_data_first);
      $display("model: %0d capsules lost their in-capsule data to a teardown", stat_data_dropped);
    endfunction
  endclass

endpackage
