// Parse of one pass over a word: PDU boundaries, header capture, records and staging targets.
module rxv_parse
  import rxv_pkg::*;
  import rxv_conn_state_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // ITEM AT THE PARSE AND THE ONE BEHIND IT
  input  logic              pin_valid,
  input  item_t             pin,
  input  logic              s3_due,         // the item behind opens a segment or is a command
  input  logic              s3_open,        // and will own the live state
  input  logic              s3_more,        // the item behind goes on with this segment, with lanes
  input  logic              s3_next,        // the item behind holds the connection's next word, from lane 0
  input  logic [7:0]        s3_conn,
  input  logic [5:0]        s3_lo,
  input  logic [63:0]       s3_lo_hot,      // the same lane, one-hot
  input  logic              s3_beat,        // the item behind is a beat with lanes
  input  logic [5:0]        s3_hi,
  input  logic [55:0]       s3_head,        // its first lanes
  input  logic              p_load,         // the item behind enters now
  output logic              done,           // the item leaves after this pass

  // LANE FACTS
  input  lane_facts_t       facts,

  // DIGEST
  output logic [31:0]       dg_r_in,
  output logic              dg_fresh,
  output logic              dg_advance,
  output logic [63:0]       dg_h_end,
  input  logic              dg_h_match,     // check of the open PDU's header run in the cycle before
  input  logic [63:0]       dg_h_fits,
  output logic [63:0]       dg_s_lane,
  output logic [63:0]       dg_d_end,
  output logic              dg_d_start,
  output logic [5:0]        dg_a_lane,
  output logic [5:0]        dg_v_lane,
  output logic              dg_d_hold,
  output logic [1:0]        dg_r_pick,
  input  logic [31:0]       dg_r_out,

  // CONNECTION STATE
  input  logic              res_avail,      // the next read result is in, or arrives now
  input  conn_state_t       res_state,
  output logic              res_pop,
  input  logic [1:0]        wb_count,
  input  logic [1:0][7:0]   wb_conn,
  input  conn_state_t [1:0] wb_state,
  output logic              wb_push,
  output logic [7:0]        wb_push_conn,
  output conn_state_t       wb_push_state,
  output logic              wb_push_td,

  // RECORDS AND EVENTS
  input  logic              out_space,      // every other output register can take a push
  input  logic              hdr_space,      // the header record register can take a push
  output logic              hdr_push,
  output logic              hdr_new,        // the header is of a PDU that starts in this pass
  output logic              hdr_late,       // its digest result follows a cycle later
  output hdr_rec_t          hdr_out,
  output logic              cpl_push,
  output cpl_rec_t          cpl_out,
  output logic              cpl_td,
  output logic              cpl_check,      // ddgst_ok follows a cycle later from the digest
  output logic              ev_push,
  output logic [63:0]       ev_out,

  // STAGING WRITES AND PAGES
  output logic              wr_push,
  output wr_target_t [1:0]  wr_out,
  input  logic [3:0]        pg_avail,
  input  logic [3:0][7:0]   pg_page,
  output logic [1:0]        pg_take,
  output logic [1:0]        pg_link_valid,
  output logic [1:0][7:0]   pg_link_from,
  input  logic              pg_wait_helps,

  // TEARDOWN AND COUNTS
  output logic              td_commit,      // a teardown item passed
  output logic              td_has_cpl,
  output logic              cnt_discarded
);

  logic       ls_valid;
  logic [7:0] ls_conn;

  // WORDS TO EACH POSITION
  // The live state also counts the words left to each position of the open
  // PDU, so that a position in this word is a compare with 0 or 1. The small
  // counts stop at 7 once their word has passed.
  typedef struct packed {
    logic [6:0] next_lane;    // lane after the last byte, 64 when it is the word's last lane
    logic [8:0] last;
    logic [2:0] hend;
    logic [2:0] rec;
    logic [2:0] data;
  } rems_t;

  function automatic logic [2:0] rem3(input logic [2:0] at_word, input logic [8:0] word);
    return (word > 9'(at_word)) ? 3'd7 : (at_word - word[2:0]);
  endfunction

  function automatic rems_t rems_of(input logic [8:0] word, input logic [14:0] last_at,
                                    input logic [2:0] hend_word, input logic [2:0] rec_word,
                                    input logic [2:0] data_word);
    rems_t r;
    r.next_lane = 7'(last_at[5:0]) + 7'd1;
    r.last = last_at[14:6] - word;
    r.hend = rem3(hend_word, word);
    r.rec = rem3(rec_word, word);
    r.data = rem3(data_word, word);
    return r;
  endfunction

  function automatic logic [2:0] step3(input logic [2:0] r, input logic advance);
    return (r == 3'd7) ? 3'd7 : (r - 3'(advance));
  endfunction

  // PASS REGISTERS
  logic       normal_q;       // a full pass over the lanes has been taken
  logic       created_q;      // a decode pass opened the PDU in this word
  logic [5:0] lo_q;           // lane the pass starts at
  logic       loaded_q;       // the item's state is in the live state
  logic       commit;
  logic       final_pass;
  logic [5:0] next_lo;
  logic [63:0] next_lo_hot;
  logic       pass_normal;
  logic       pass_dec_b;

  always_ff @(posedge clk) begin
    if (rst || p_load) begin
      normal_q <= 1'b0;
      created_q <= 1'b0;
    end else if (commit) begin
      normal_q <= normal_q || pass_normal;
      created_q <= created_q || pass_dec_b;
    end
  end

  // The start lane is also kept one-hot, since it selects among the lanes of
  // the word at once.
  logic [63:0] lo_hot_q;

  always_ff @(posedge clk) begin
    if (p_load) begin
      lo_q <= s3_lo;
      lo_hot_q <= s3_lo_hot;
    end else if (commit) begin
      lo_q <= next_lo;
      lo_hot_q <= next_lo_hot;
    end
  end

  // LIVE STATE
  // The parse reads its state from this register alone. The state of an item
  // that opens a segment is loaded into it once the item's read result is in,
  // from the newest copy: the live state itself, a queued write-back, or the
  // read result.
  logic        is_beat;
  logic        ls_gclk;
  logic        ls_load;
  logic        ls_fill;
  conn_state_t ls_q;
  rems_t       rem_q;
  conn_state_t st_next;
  rems_t       rem_next;
  conn_state_t st;
  logic        ls_updates;

  assign is_beat = (pin.kind == ITEM_BEAT);
  assign st = ls_q;
  assign ls_updates = !is_beat || pin.open;

  // Item whose state is due: the one entering now, or the one waiting here.
  // One waits here only for a late read result, and no pass commits then.
  logic        due_enter;
  logic        due_wait;
  logic        due;
  logic [7:0]  due_conn;
  logic        due_open;
  logic        live_match;
  conn_state_t fill_state;
  rems_t       fill_rems;
  logic        enter_fill;
  logic        use_fill;

  assign due_enter = p_load && s3_due;
  assign due_wait = pin_valid && !loaded_q;
  assign due = (due_enter || due_wait) && res_avail;
  assign due_conn = due_wait ? pin.conn : s3_conn;
  assign due_open = due_wait ? ls_updates : s3_open;
  assign live_match = ls_valid && (ls_conn == due_conn);

  // The newest copy of the due connection's state: the live state, a queued
  // write-back, or the read result. A pass that updates the live state of
  // that same connection hands over its own next state instead, which the
  // register takes as it would after any pass.
  conn_state_t newest;
  rems_t       newest_rems;

  always_comb begin
    newest = res_state;
    newest_rems = rems_of(res_state.word, res_state.last_at, res_state.hend_at[8:6], res_state.rec_at[8:6], res_state.data_at[8:6]);
    if (live_match) begin
      newest = ls_q;
      newest_rems = rem_q;
    end else if ((wb_count == 2'd2) && (wb_conn[1] == due_conn)) begin
      newest = wb_state[1];
      newest_rems = rems_of(wb_state[1].word, wb_state[1].last_at, wb_state[1].hend_at[8:6], wb_state[1].rec_at[8:6], wb_state[1].data_at[8:6]);
    end else if ((wb_count != 2'd0) && (wb_conn[0] == due_conn)) begin
      newest = wb_state[0];
      newest_rems = rems_of(wb_state[0].word, wb_state[0].last_at, wb_state[0].hend_at[8:6], wb_state[0].rec_at[8:6], wb_state[0].data_at[8:6]);
    end
  end

  // DECODE ON ENTRY
  // A PDU that starts past lane 56 in the last beat of a segment has its PLEN
  // in the first lanes of the connection's next segment. When that segment's
  // first beat enters, the state is decoded on its way into the live state,
  // so the beat needs no decode pass. A late read result, a resumed word or a
  // bad PLEN still takes the decode pass.
  conn_state_t     entry_src;
  logic [7:1][7:0] entry_bytes;
  logic [2:0]      entry_low;
  logic [14:0]     me_last_at;
  logic [8:0]      me_hend_at;
  logic [8:0]      me_rec_at;
  logic [8:0]      me_data_at;
  logic            me_hrun_ok;
  logic            me_drun_ok;
  logic            me_bad;
  logic            entry_dec;

  // The entering item is the one behind, so its copy is chosen again by its
  // own connection, away from the late choice between the two items.
  always_comb begin
    entry_src = res_state;
    if (ls_valid && (ls_conn == s3_conn)) begin
      entry_src = ls_q;
    end else if ((wb_count == 2'd2) && (wb_conn[1] == s3_conn)) begin
      entry_src = wb_state[1];
    end else if ((wb_count != 2'd0) && (wb_conn[0] == s3_conn)) begin
      entry_src = wb_state[0];
    end
  end

  assign entry_low = entry_src.start_lane[2:0];

  always_comb begin
    entry_bytes[1] = entry_src.flags;
    entry_bytes[2] = entry_src.datao[7:0];
    entry_bytes[3] = entry_src.datao[15:8];
    for (int k = 0; k < 4; k++) begin
      entry_bytes[4 + k] = entry_src.id_bytes[8*k +: 8];
    end
    for (int k = 1; k < 8; k++) begin
      for (int j = 1; j < 8; j++) begin
        if ((j + k >= 8) && (entry_low == 3'(j))) begin
          entry_bytes[k] = s3_head[8 * (j + k - 8) +: 8];
        end
      end
    end
  end

  rxv_pdu_marks u_marks_entry (
    .start_lane (entry_src.start_lane),
    .hdgstf     (entry_bytes[1][0]),
    .ddgstf     (entry_bytes[1][1]),
    .hlen       (entry_bytes[2]),
    .pdo        (entry_bytes[3]),
    .plen       ({entry_bytes[7], entry_bytes[6], entry_bytes[5], entry_bytes[4]}),
    .last_at    (me_last_at),
    .hend_at    (me_hend_at),
    .rec_at     (me_rec_at),
    .data_at    (me_data_at),
    .hrun_ok    (me_hrun_ok),
    .drun_ok    (me_drun_ok),
    .bad_plen   (me_bad)
  );

  assign entry_dec = !due_wait && s3_beat && (s3_lo == 6'd0) && ((7'(s3_hi) + 7'd1) >= 7'(entry_low))
                  && entry_src.pdu && !entry_src.framed && !entry_src.fault && !entry_src.partial
                  && (entry_src.word == 9'd0) && (entry_src.start_lane[5:3] == 3'd7) && (entry_low != 3'd0) && !me_bad;

  // Bytes 8 to 19 are taken again by the full pass, so they start empty.
  always_comb begin
    fill_state = newest;
    fill_rems = newest_rems;
    if (entry_dec) begin
      fill_state.framed = 1'b1;
      fill_state.flags = entry_bytes[1];
      fill_state.id_bytes = '0;
      fill_state.datao = '0;
      fill_state.datal = '0;
      fill_state.last_at = me_last_at;
      fill_state.hend_at = me_hend_at;
      fill_state.rec_at = me_rec_at;
      fill_state.data_at = me_data_at;
      fill_state.hrun_ok = me_hrun_ok;
      fill_state.drun_ok = me_drun_ok;
      fill_rems.next_lane = 7'(me_last_at[5:0]) + 7'd1;
      fill_rems.last = me_last_at[14:6];
      fill_rems.hend = me_hend_at[8:6];
      fill_rems.rec = me_rec_at[8:6];
      fill_rems.data = me_data_at[8:6];
    end
  end

  // Only the pass outcome arrives late, so it enters the select last.
  assign enter_fill = s3_due && res_avail && s3_open;
  assign ls_fill = due && due_open;

  always_comb begin
    if (due_wait) begin
      use_fill = res_avail && ls_updates;
    end else if (!pin_valid) begin
      use_fill = enter_fill;
    end else begin
      use_fill = commit && final_pass && enter_fill && !(live_match && ls_updates);
    end
  end

  assign ls_load = use_fill || (commit && ls_updates);
  assign res_pop = due;

  rxv_clock_gate u_ls_gate (
    .clk     (clk),
    .enable  (ls_load),
    .scan_en (scan_en),
    .gclk    (ls_gclk)
  );

  // The open PDU's lanes again: the header digest and data lanes for the
  // digest's selects only, so that these registers sit by the digest, and
  // its last lane one-hot, which every boundary select needs at once.
  logic [5:0]  dg_hend_lane;
  logic [5:0]  dg_data_lane;
  logic [63:0] end_hot_q;
  logic [63:0] end_hot_next;

  always_ff @(posedge ls_gclk) begin
    if (use_fill) begin
      ls_q <= fill_state;
      rem_q <= fill_rems;
      dg_hend_lane <= fill_state.hend_at[5:0];
      dg_data_lane <= fill_state.data_at[5:0];
      end_hot_q <= 64'h1 << fill_state.last_at[5:0];
    end else begin
      ls_q <= st_next;
      rem_q <= rem_next;
      dg_hend_lane <= st_next.hend_at[5:0];
      dg_data_lane <= st_next.data_at[5:0];
      end_hot_q <= end_hot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_valid <= 1'b0;
      ls_conn <= '0;
      loaded_q <= 1'b0;
    end else begin
      if (ls_fill) begin
        ls_valid <= 1'b1;
        ls_conn <= due_conn;
      end else if (commit && ls_updates) begin
        ls_valid <= 1'b1;
        ls_conn <= pin.conn;
      end
      if (p_load) begin
        loaded_q <= !due_enter || res_avail;
      end else if (due_wait && res_avail) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // POSITIONS OF THE OPEN PDU
  logic [5:0] lo_p;
  logic [5:0] hi;
  logic       fresh;
  logic       advance;
  logic [8:0] word_c;
  logic [6:0] at_word;        // {word bit, lane} of the pass start within the PDU's first two words
  logic [5:0] sl;
  logic       pdu;
  logic       live;
  logic       framed;
  logic       near;

  assign lo_p = lo_q;
  assign hi = pin.hi;
  assign fresh = !normal_q;
  assign advance = fresh && !st.partial && !created_q;
  assign word_c = st.word + 9'(advance);
  assign sl = st.start_lane;
  assign pdu = st.pdu;
  assign live = st.live;
  assign framed = st.framed;
  assign near = (st.word == 9'd0) || ((st.word == 9'd1) && !advance);
  assign at_word = {st.word[0] ^ advance, lo_p};

  // EVENTS OF THE OPEN PDU IN THIS PASS
  logic       a_end;
  logic [5:0] end_lane;
  logic       a_hend;
  logic       a_hend_word;
  logic       a_rec;
  logic       a_dstart;
  logic       a_cap;
  logic       dec_a;

  assign end_lane = st.last_at[5:0];
  assign a_end = pdu && framed && (rem_q.last == 9'(advance)) && (end_lane <= hi);
  // The open PDU's header digest ends in this word. A new PDU whose digest
  // would be checked in the same pass goes to a later pass, so this alone
  // picks what the header engine compares.
  assign a_hend_word = pdu && framed && st.hrun_ok && !st.hcheck_done && (rem_q.hend == 3'(advance));
  assign a_hend = a_hend_word && (st.hend_at[5:0] <= hi);
  assign a_rec = pdu && framed && live && !st.hdr_sent
              && (((rem_q.rec == 3'(advance)) && (st.rec_at[5:0] <= hi)) || a_end);
  assign a_dstart = pdu && framed && live && st.drun_ok && (rem_q.data == 3'(advance))
                 && (st.data_at[5:0] >= lo_p) && (st.data_at[5:0] <= hi);
  // Byte positions are kept as lanes: the pass starts before byte 20 of the
  // PDU, and takes its byte 7, by compares against the start lane.
  assign a_cap = pdu && near && (at_word < (7'(sl) + 7'd20));
  assign dec_a = pdu && !framed && near && ({st.word[0] ^ advance, hi} >= (7'(sl) + 7'd7));

  // NEXT PDU
  logic [5:0] s;
  logic       b_exists;
  logic       b_plen_in;
  logic       b_odd;
  logic       b_rec;
  logic       b_hchk;
  logic       b_drun;
  logic       b_simple;

  assign s = pdu ? rem_q.next_lane[5:0] : lo_p;

  // The boundary lane drives many selects, so they are AND-ORs of its
  // one-hot form, decoded from each of the two registers it comes from.
  logic [63:0] s_hot;
  logic [63:0] next_hot;
  logic [63:0] lo_hot;

  assign next_hot = end_hot_q << 1;
  assign lo_hot = lo_hot_q;
  assign s_hot = pdu ? next_hot : lo_hot;

  // Lane facts at both possible boundaries, taken apart from the choice
  // between them, which comes later.
  function automatic logic pick(input logic [63:0] at_lane, input logic open_pdu,
                                input logic [63:0] at_next, input logic [63:0] at_lo);
    return open_pdu ? ((at_lane & at_next) != '0) : ((at_lane & at_lo) != '0);
  endfunction

  assign b_exists = (!pdu || a_end) && ((pdu ? rem_q.next_lane : 7'(lo_p)) <= 7'(hi));
  assign b_plen_in = (7'(s) + 7'd7) <= 7'(hi);
  assign b_odd = pick(facts.odd, pdu, next_hot, lo_hot);
  assign b_rec = pick(facts.rec, pdu, next_hot, lo_hot);
  assign b_hchk = pick(facts.hchk, pdu, next_hot, lo_hot);
  assign b_drun = pick(facts.drun, pdu, next_hot, lo_hot);
  assign b_simple = b_exists && !b_odd && !a_cap && !(b_rec && a_rec)
                 && !(b_hchk && a_hend);

  // PASS KIND
  // A decode pass only learns a PDU's positions; the lanes are taken by the
  // full pass that follows it.
  logic active;
  logic dec_b;

  assign active = is_beat && pin.open && !pin.none && !st.fault;
  assign dec_b = !pdu && b_exists && !b_simple;
  assign pass_dec_b = active && !dec_a && dec_b;
  assign pass_normal = active && !dec_a && !dec_b;

  // With a PDU open no new PDU is decoded, so the open PDU's outputs need not
  // wait for that choice.
  logic a_pass;

  assign a_pass = active && !dec_a && pdu;

  // HEADER ROTATE
  // The open PDU's bytes line up from its start lane, a new PDU's from the
  // boundary, each by a rotator of its own so neither waits for the other.
  logic [19:0][7:0] rot_a;
  logic [19:0][7:0] rot_b;

  // The new PDU's bytes 0 to 7 feed its position adders and are taken by an
  // AND-OR on the one-hot boundary; the rest go through shifters. Bytes past
  // lane 63 come from the first lanes of the item behind.
  always_comb begin
    rot_b = '0;
    for (int k = 0; k < 20; k++) begin
      rot_a[k] = pin.data[8 * 32'(6'(sl + 6'(k))) +: 8];
      if (k >= 8) begin
        rot_b[k] = pin.data[8 * 32'(6'(s + 6'(k))) +: 8];
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 64; j++) begin
        if (j + k < 64) begin
          rot_b[k] = rot_b[k] | (s_hot[j] ? pin.data[8 * (j + k) +: 8] : 8'h00);
        end else begin
          rot_b[k] = rot_b[k] | (s_hot[j] ? s3_head[8 * (j + k - 64) +: 8] : 8'h00);
        end
      end
    end
  end

  // A new PDU past lane 56 takes its PLEN from the first lanes of the
  // connection's next word when that word is in the item behind, the next beat
  // of the segment or the first beat of a segment right behind it. That beat
  // then needs no decode pass.
  logic b_wrap;

  assign b_wrap = s3_next && (hi == 6'd63) && (s[5:3] == 3'd7) && (s[2:0] != 3'd0)
               && ((7'(s3_hi) + 7'd1) >= 7'(s[2:0]));

  // HEADER CAPTURE
  // The open PDU takes the bytes from its position on, a new PDU the bytes
  // from its start. Until PLEN is in, bytes 2 to 7 wait in the fields of
  // bytes 8 to 15.
  logic [6:0]       a_last;
  logic [19:0][6:0] at_k;           // {word bit, lane} of the open PDU's byte k
  logic [19:0]      a_take;
  logic [19:0]      b_take;
  logic [19:0][7:0] a_bytes;
  logic [19:0][7:0] b_bytes;

  assign a_last = {st.word[0] ^ advance, a_end ? end_lane : hi};

  // A command item carries the configuration in its data, so it takes no
  // header bytes, and a PDU that it ends keeps the ones already held.
  always_comb begin
    for (int k = 0; k < 20; k++) begin
      at_k[k] = 7'(sl) + 7'(k);
      a_take[k] = is_beat && a_cap && (at_k[k] >= at_word) && (at_k[k] <= a_last);
      b_take[k] = (7'(k) <= (7'(hi) - 7'(s))) || (b_wrap && (k < 8));
    end
  end

  // Header bytes of the open PDU as held in its state.
  logic [19:0][7:0] held;

  always_comb begin
    held = '0;
    held[0] = st.ptype;
    held[1] = st.flags;
    if (framed) begin
      for (int k = 0; k < 4; k++) begin
        held[8 + k] = st.id_bytes[8*k +: 8];
        held[12 + k] = st.datao[8*k +: 8];
      end
      held[16] = st.datal[7:0];
      held[17] = st.datal[15:8];
      held[18] = {7'h0, st.datal[16]};
      held[19] = {7'h0, st.datal[17]};
    end else begin
      held[2] = st.datao[7:0];
      held[3] = st.datao[15:8];
      for (int k = 0; k < 4; k++) begin
        held[4 + k] = st.id_bytes[8*k +: 8];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 20; k++) begin
      a_bytes[k] = a_take[k] ? rot_a[k] : held[k];
      b_bytes[k] = b_take[k] ? rot_b[k] : 8'h00;
    end
  end

  // POSITIONS FROM THE COMMON HEADER
  // One unit for the open PDU once its PLEN is in, one for a new PDU.
  logic [14:0] ma_last_at;
  logic [8:0]  ma_hend_at;
  logic [8:0]  ma_rec_at;
  logic [8:0]  ma_data_at;
  logic        ma_hrun_ok;
  logic        ma_drun_ok;
  logic        ma_bad;
  logic [14:0] mb_last_at;
  logic [8:0]  mb_hend_at;
  logic [8:0]  mb_rec_at;
  logic [8:0]  mb_data_at;
  logic        mb_hrun_ok;
  logic        mb_drun_ok;
  logic        mb_bad;
  logic        mk_bad;

  // DECODE OF THE OPEN PDU
  // Its bytes 1 to 7 lie at the end of the word before, already held, and in
  // the first lanes of this word, so a small select takes them. When they
  // all lie in one resumed word instead, the pass waits a cycle and takes
  // them from a register.
  logic [7:1][7:0] dec_bytes;
  logic [7:1][7:0] dec_bytes_q;
  logic            dec_wrap;
  logic            dec_retry;
  logic            dec_waited;
  logic [2:0]      sl_low;

  assign dec_wrap = at_word[6];
  assign sl_low = sl[2:0];
  assign dec_retry = active && dec_a && !dec_wrap && !dec_waited;

  always_comb begin
    for (int k = 1; k < 8; k++) begin
      dec_bytes[k] = held[k];
      for (int j = 1; j < 8; j++) begin
        if ((j + k >= 8) && (sl_low == 3'(j))) begin
          dec_bytes[k] = pin.data[8 * (j + k - 8) +: 8];
        end
      end
      if (dec_waited) begin
        dec_bytes[k] = dec_bytes_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++) begin
      dec_bytes_q[k] <= a_bytes[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_waited <= 1'b0;
    end else if (commit) begin
      dec_waited <= 1'b0;
    end else if (dec_retry && pin_valid && loaded_q) begin
      dec_waited <= 1'b1;
    end
  end

  rxv_pdu_marks u_marks_open (
    .start_lane (sl),
    .hdgstf     (dec_bytes[1][0]),
    .ddgstf     (dec_bytes[1][1]),
    .hlen       (dec_bytes[2]),
    .pdo        (dec_bytes[3]),
    .plen       ({dec_bytes[7], dec_bytes[6], dec_bytes[5], dec_bytes[4]}),
    .last_at    (ma_last_at),
    .hend_at    (ma_hend_at),
    .rec_at     (ma_rec_at),
    .data_at    (ma_data_at),
    .hrun_ok    (ma_hrun_ok),
    .drun_ok    (ma_drun_ok),
    .bad_plen   (ma_bad)
  );

  rxv_pdu_marks u_marks_new (
    .start_lane (s),
    .hdgstf     (b_bytes[1][0]),
    .ddgstf     (b_bytes[1][1]),
    .hlen       (b_bytes[2]),
    .pdo        (b_bytes[3]),
    .plen       ({b_bytes[7], b_bytes[6], b_bytes[5], b_bytes[4]}),
    .last_at    (mb_last_at),
    .hend_at    (mb_hend_at),
    .rec_at     (mb_rec_at),
    .data_at    (mb_data_at),
    .hrun_ok    (mb_hrun_ok),
    .drun_ok    (mb_drun_ok),
    .bad_plen   (mb_bad)
  );

  assign mk_bad = dec_a ? ma_bad : mb_bad;

  // A bad PLEN from the next beat leaves the PDU unframed for the decode pass.
  logic b_framed;

  assign b_framed = b_plen_in || (b_wrap && !mb_bad);

  // HEADER FIELDS
  // Fields of a PDU whose bytes 0 to 19 are all in, from its state and this
  // pass.
  function automatic logic [15:0] cid_of(input logic [7:0] ptype, input logic [11:8][7:0] b);
    return (ptype == TYPE_CAPSULE) ? {b[11], b[10]} : {b[9], b[8]};
  endfunction

  function automatic logic [10:0] ttag_of(input logic [7:0] ptype, input logic [11:10][7:0] b);
    return (ptype == TYPE_H2CDATA) ? {(b[11][7:2] != '0), b[11][1:0], b[10]} : 11'h0;
  endfunction

  function automatic logic [17:0] datal_of(input logic [19:16][7:0] b);
    return {(b[19] != '0) || (b[18][7:1] != '0), b[18][0], b[17], b[16]};
  endfunction

  // Fields of the open PDU once framed.
  logic [7:0]  a_hlen;
  logic [7:0]  a_pdo;
  logic [16:0] a_plen;
  logic [15:0] a_icd;           // in-capsule bytes

  assign a_hlen = 8'(st.hend_at - 9'(sl) - 9'd3);
  assign a_pdo = 8'(st.data_at - 9'(sl));
  assign a_plen = 17'(st.last_at) - 17'(sl) + 17'd1;
  assign a_icd = 16'(st.last_at - 15'(st.data_at) + 15'd1) - (a_bytes[1][1] ? 16'd4 : 16'd0);

  // PAGES
  logic [1:0] last_bank_q;
  logic [1:0] a_bank;
  logic [1:0] b_bank;
  logic       a_writes;
  logic       a_newpage;
  logic       b_newpage;
  logic [1:0] avail;
  logic       a_gets;
  logic       a_drop;
  logic       b_gets;
  logic       b_drop_need;
  logic       a_has_cpl;
  logic       b_go;
  logic       b_drop;
  logic       b_staged;
  logic       a_staged;
  logic       page_wait;
  logic       b_short;

  // PAGES ON OFFER
  // Takes leave from a register, so the allocator shows a take of this pass
  // only in the next cycle. The two ready pages behind it are offered then,
  // and a pass that needs more waits for that cycle rather than drop.
  logic [1:0] take_q;
  logic       take_hides;
  logic [7:0] offer0;
  logic [7:0] offer1;
  logic [1:0] behind;

  assign take_hides = take_q[0];

  always_comb begin
    if (take_q[1]) begin
      offer0 = pg_page[2];
      offer1 = pg_page[3];
      behind = pg_avail[3:2];
    end else if (take_q[0]) begin
      offer0 = pg_page[1];
      offer1 = pg_page[2];
      behind = pg_avail[2:1];
    end else begin
      offer0 = pg_page[0];
      offer1 = pg_page[1];
      behind = pg_avail[1:0];
    end
    avail = behind[0] ? (behind[1] ? 2'd2 : 2'd1) : 2'd0;
  end

  // PAGE TAKEN AHEAD
  // Inside a segment the PDU that is open after the pass has its next word in
  // the next beat, so the page that word wraps onto is taken and linked one
  // pass early. The last beat of a segment then takes no page for a PDU that
  // goes on, and its take does not hide the pages that the first beat of the
  // next segment may need.
  logic       pre_q;
  logic [7:0] pre_page;
  logic       a_need;
  logic       a_uses;
  logic       a_from_pre;
  logic       pre_take;
  logic       pre_a;
  logic       pre_b;
  logic [1:0] next_bank;

  assign a_bank = st.paged ? (st.start_bank + word_c[1:0]) : (last_bank_q + 2'd1);
  assign a_writes = a_pass && live && (fresh || !st.paged);
  assign a_newpage = a_writes && (!st.paged || (advance && (a_bank == 2'd0)));
  assign a_from_pre = a_newpage && pre_q;
  assign a_need = a_newpage && !pre_q;
  assign b_newpage = pass_normal && b_simple;
  // While pages are on their way back the pass waits for as many as it may
  // take, decided early from the boundary alone.
  assign page_wait = (pg_wait_helps || take_hides) && ((2'(a_need) + 2'(active && !dec_a && b_exists)) > avail);
  assign a_uses = a_need && (avail != 2'd0);
  assign a_gets = a_from_pre || a_uses;
  assign a_drop = a_need && (avail == 2'd0);
  assign b_gets = b_newpage && (avail > 2'(a_uses));
  assign b_drop_need = b_newpage && !b_gets;
  assign a_has_cpl = (a_end && live && !a_drop) || a_drop;
  // A new PDU that may find no page waits for the next pass when the open
  // PDU ends in this one, so a pass never has two completion records.
  assign b_short = avail < (2'(a_need) + 2'd1);
  assign b_go = b_newpage && !(a_end && b_short);
  assign b_drop = b_go && b_drop_need;
  assign b_staged = b_go && b_gets;
  assign a_staged = a_writes && !a_drop;

  // BANK OF A NEW PDU
  // A PDU that starts in a segment's last beat goes one or two banks on, to
  // the one that took fewer words in the last three writing passes, by turns
  // on a tie. Always one bank on, PDUs on many connections in step give one
  // bank two words in every three cycles.
  logic [2:0][3:0] wrote_q;
  logic            turn_q;
  logic [1:0]      b_near;
  logic [1:0]      b_far;
  logic [1:0]      near_count;
  logic [1:0]      far_count;
  logic            b_skip;

  assign b_near = (a_staged ? a_bank : last_bank_q) + 2'd1;
  assign b_far = b_near + 2'd1;
  assign near_count = 2'(wrote_q[0][b_near]) + 2'(wrote_q[1][b_near]) + 2'(wrote_q[2][b_near]);
  assign far_count = 2'(wrote_q[0][b_far]) + 2'(wrote_q[1][b_far]) + 2'(wrote_q[2][b_far]);

  always_comb begin
    if (s3_more) begin
      b_skip = 1'b0;
    end else if (near_count != far_count) begin
      b_skip = far_count < near_count;
    end else begin
      b_skip = turn_q;
    end
  end

  assign b_bank = b_skip ? b_far : b_near;

  logic [7:0] a_page;
  logic [7:0] b_page;
  logic [7:0] a_first_page;
  logic [1:0] a_start_bank;

  always_comb begin
    a_page = st.cur_page;
    if (a_from_pre) begin
      a_page = pre_page;
    end else if (a_uses) begin
      a_page = offer0;
    end
  end

  assign b_page = a_uses ? offer1 : offer0;
  assign a_first_page = st.paged ? st.first_page : a_page;
  assign a_start_bank = st.paged ? st.start_bank : a_bank;

  // Either the open PDU or the new one goes on into the next beat of the
  // segment, onto bank 0. A new PDU that starts simple with its PLEN in the
  // word is 64 bytes or more, so it reaches the next word. A pass with no
  // boundary takes at most one page of its own, and a new PDU that starts in
  // bank 3 comes after an open PDU that stays on its page, so no pass takes
  // more than two.
  assign next_bank = a_start_bank + word_c[1:0] + 2'd1;
  assign pre_a = s3_more && a_pass && live && framed && !a_end && a_staged
              && (st.paged || a_gets) && (rem_q.last > 9'(advance)) && (next_bank == 2'd0);
  assign pre_b = s3_more && b_staged && b_plen_in && (b_bank == 2'd3);
  assign pre_take = (pre_a || pre_b) && (avail > (2'(a_uses) + 2'(b_staged)));

  // DIGEST CONTROLS
  // A new PDU's data lane is taken from the raw PDO pick, since its run is
  // used only where its lane fact found the PDO in the word. The open PDU's
  // data lane goes to the digest's high select only past lane 35, where no
  // new PDU's run can start with it. A decode pass already folds its word
  // into the new PDU's run, so the word is not fresh for the digest in the
  // full pass that follows.
  logic [5:0] b_data_lane;
  logic       a_data_high;

  assign b_data_lane = s + rot_b[3][5:0];
  assign a_data_high = dg_data_lane >= 6'd36;
  assign dg_r_in = st.residue;
  assign dg_fresh = fresh && !created_q;
  assign dg_advance = advance;
  assign dg_s_lane = s_hot;
  assign dg_h_end = 64'h1 << dg_hend_lane;
  assign dg_d_start = a_dstart;
  assign dg_a_lane = dg_data_lane;
  assign dg_v_lane = (a_dstart && a_data_high) ? dg_data_lane : b_data_lane;
  assign dg_d_end = end_hot_q;

  // The residue is kept only by a pass that opens or decodes a PDU, or goes
  // on with one, and a boundary in the pass rules out the last, so it picks
  // the run. A decode pass keeps the header run for the check that follows.
  always_comb begin
    dg_r_pick = 2'd0;
    if (b_exists) begin
      dg_r_pick = (b_drun && b_simple) ? 2'd2 : 2'd1;
    end else if (a_dstart) begin
      dg_r_pick = a_data_high ? 2'd2 : 2'd3;
    end
  end

  // DIGEST RESULTS
  logic a_hdgst_ok;
  logic a_ddgst_ok;
  logic b_hmatch;
  logic b_hdgst_ok;

  // The open PDU's header check is compared a cycle after its pass. A
  // header record sent in that pass takes the result then. A check whose
  // record comes in a later pass (a header shorter than 16 bytes) holds its
  // pass for a cycle, so the state keeps the result.
  logic a_hlate;
  logic h_retry;
  logic h_waited;

  always_comb begin
    a_hdgst_ok = 1'b1;
    a_hlate = 1'b0;
    if (a_bytes[1][0]) begin
      a_hdgst_ok = 1'b0;
      if (st.hrun_ok && st.hcheck_done) begin
        a_hdgst_ok = st.hdgst_ok;
      end else if (a_hend) begin
        a_hlate = 1'b1;
      end
    end
  end

  assign h_retry = a_pass && a_hend && live && !a_rec && !h_waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_waited <= 1'b0;
    end else if (commit) begin
      h_waited <= 1'b0;
    end else if (h_retry && pin_valid && loaded_q) begin
      h_waited <= 1'b1;
    end
  end

  assign a_ddgst_ok = !a_bytes[1][1];
  assign dg_d_hold = commit && a_cpl && !a_drop && a_bytes[1][1] && st.drun_ok;
  assign b_hmatch = pick(dg_h_fits, pdu, next_hot, lo_hot);
  assign b_hdgst_ok = !b_bytes[1][0] || b_hmatch;

  // HEADER RECORD
  logic     a_hdr_push;
  logic     b_hdr_push;
  hdr_rec_t hdr_d;

  assign a_hdr_push = a_pass && a_rec && !a_drop;
  assign b_hdr_push = b_go && b_rec && !b_drop;

  // The open PDU's header is known to go out well before the new PDU's, so
  // it picks the fields.
  always_comb begin
    hdr_d.conn = pin.conn;
    hdr_d.epoch = pin.epoch;
    hdr_d.cfg = st.cfg;
    if (!a_hdr_push) begin
      hdr_d.ptype = b_bytes[0];
      hdr_d.flags = b_bytes[1];
      hdr_d.hlen = b_bytes[2];
      hdr_d.pdo = b_bytes[3];
      hdr_d.plen = {1'b0, b_bytes[6][0], b_bytes[5], b_bytes[4]};
      hdr_d.cid = cid_of(b_bytes[0], b_bytes[11:8]);
      hdr_d.ttag = ttag_of(b_bytes[0], b_bytes[11:10]);
      hdr_d.datao = {b_bytes[15], b_bytes[14], b_bytes[13], b_bytes[12]};
      hdr_d.datal = datal_of(b_bytes[19:16]);
      hdr_d.hdgst_ok = b_hdgst_ok;
    end else begin
      hdr_d.ptype = a_bytes[0];
      hdr_d.flags = a_bytes[1];
      hdr_d.hlen = a_hlen;
      hdr_d.pdo = a_pdo;
      hdr_d.plen = {1'b0, a_plen};
      hdr_d.cid = cid_of(a_bytes[0], a_bytes[11:8]);
      hdr_d.ttag = ttag_of(a_bytes[0], a_bytes[11:10]);
      hdr_d.datao = {a_bytes[15], a_bytes[14], a_bytes[13], a_bytes[12]};
      hdr_d.datal = datal_of(a_bytes[19:16]);
      hdr_d.hdgst_ok = a_hdgst_ok;
    end
  end

  // COMPLETION RECORD
  // One record at most in a pass: the open PDU's end or drop, a new PDU's
  // drop, a framing fault, or a PDU ended by a command.
  logic       is_cmd;
  logic       cmd_ends_pdu;
  logic       dec_fault;
  logic       a_cpl;
  logic       b_cpl;
  logic       f_cpl;
  logic       c_cpl;
  cpl_rec_t   cpl_d;
  logic [8:0] words_before;

  assign is_cmd = !is_beat;
  assign cmd_ends_pdu = is_cmd && (pin.kind != ITEM_CONFIGURE) && pin.was_valid && pdu && live;
  assign dec_fault = active && (dec_a || dec_b) && mk_bad;
  assign a_cpl = a_pass && a_has_cpl;
  assign b_cpl = b_drop;
  assign f_cpl = dec_fault && (dec_a ? live : 1'b1);
  assign c_cpl = cmd_ends_pdu;
  assign words_before = st.paged ? (st.word + 9'd1) : 9'd0;

  function automatic logic [15:0] pay_len_of(input logic [7:0] ptype, input logic [7:0] pdo,
                                             input logic [15:0] icd, input logic [15:0] datal);
    if (ptype == TYPE_H2CDATA) begin
      return datal;
    end
    if ((ptype == TYPE_CAPSULE) && (pdo != '0)) begin
      return icd;
    end
    return 16'h0;
  endfunction

  // A pass with a PDU open has records of that PDU only, and one without
  // has records of the new PDU only, so the open state picks the header bytes
  // ahead of the record's kind.
  always_comb begin
    cpl_d.conn = pin.conn;
    cpl_d.epoch = pin.epoch;
    cpl_d.ddgst_ok = 1'b0;
    if (pdu) begin
      cpl_d.ptype = a_bytes[0];
      cpl_d.last_pdu = a_bytes[1][2];
      cpl_d.cid = cid_of(a_bytes[0], a_bytes[11:8]);
      cpl_d.ttag = ttag_of(a_bytes[0], a_bytes[11:10])[9:0];
      cpl_d.datao = {a_bytes[15], a_bytes[14], a_bytes[13], a_bytes[12]};
      cpl_d.start_lane = sl;
      cpl_d.pdo = a_pdo;
      cpl_d.pay_len = pay_len_of(a_bytes[0], a_pdo, a_icd, {a_bytes[17], a_bytes[16]});
      // Without a page taken in the pass these are the state's own, and with
      // no page at all the record stages no word.
      cpl_d.first_page = a_first_page;
      cpl_d.last_page = a_page;
      cpl_d.start_bank = a_start_bank;
      cpl_d.words = words_before;
      cpl_d.expect_decision = st.hdr_sent;
      cpl_d.early = dec_fault ? RSN_FRAMING : RSN_FENCED;
      if (a_cpl && !a_drop) begin
        cpl_d.words = word_c + 9'd1;
        cpl_d.expect_decision = st.hdr_sent || a_hdr_push;
        cpl_d.ddgst_ok = a_ddgst_ok;
        cpl_d.early = RSN_PASS;
      end else if (a_cpl) begin
        cpl_d.words = st.paged ? word_c : 9'd0;
        cpl_d.early = RSN_NOSPACE;
      end
    end else begin
      cpl_d.ptype = b_bytes[0];
      cpl_d.last_pdu = b_bytes[1][2];
      cpl_d.cid = cid_of(b_bytes[0], b_bytes[11:8]);
      cpl_d.ttag = ttag_of(b_bytes[0], b_bytes[11:10])[9:0];
      cpl_d.datao = {b_bytes[15], b_bytes[14], b_bytes[13], b_bytes[12]};
      cpl_d.start_lane = s;
      cpl_d.pdo = b_bytes[3];
      cpl_d.pay_len = '0;
      cpl_d.first_page = '0;
      cpl_d.last_page = '0;
      cpl_d.start_bank = b_bank;
      cpl_d.words = '0;
      cpl_d.expect_decision = 1'b0;
      cpl_d.early = b_cpl ? RSN_NOSPACE : RSN_FRAMING;
    end
  end

  // FRAMING FAULT EVENT
  always_comb begin
    ev_out = '0;
    ev_out[63:60] = EVT_FAULT;
    ev_out[55:48] = pin.conn;
    ev_out[47:44] = pin.epoch;
    ev_out[43:36] = dec_a ? a_bytes[0] : b_bytes[0];
  end

  // STAGING TARGETS
  wr_target_t a_target;
  wr_target_t b_target;

  assign a_target = '{valid: a_staged, page: a_page, bank: a_bank};
  assign b_target = '{valid: b_staged, page: b_page, bank: b_bank};

  always_comb begin
    wr_out[0] = a_staged ? a_target : b_target;
    wr_out[1] = a_staged ? b_target : '0;
  end

  // Takes and links of a pass go out from registers. The page taken ahead
  // follows the pass's own pages and links from the page of the word before
  // it. The pages are registered as they are and chosen behind the
  // registers, away from the late pass outcome.
  logic       pre_now;
  logic [1:0] link_q;
  logic       link_a_q;
  logic       link_b_q;
  logic [7:0] cur_page_q;
  logic [7:0] a_page_q;
  logic [7:0] b_page_q;
  logic [7:0] pre_from;

  assign pre_now = commit && pre_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= '0;
      link_q <= '0;
      pre_q <= 1'b0;
    end else begin
      take_q[0] <= commit && (a_uses || b_staged || pre_take);
      take_q[1] <= commit && ((a_uses && b_staged) || ((a_uses || b_staged) && pre_take));
      link_q[0] <= commit && ((a_uses && st.paged) || (!a_uses && !b_staged && pre_take));
      link_q[1] <= commit && (a_uses || b_staged) && pre_take;
      if (commit) begin
        pre_q <= pre_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    link_a_q <= a_uses;
    link_b_q <= pre_b;
    cur_page_q <= st.cur_page;
    a_page_q <= a_page;
    b_page_q <= b_page;
  end

  assign pre_from = link_b_q ? b_page_q : a_page_q;
  assign pg_take = take_q;
  assign pg_link_valid = link_q;
  assign pg_link_from = {pre_from, link_a_q ? cur_page_q : pre_from};

  // The page taken ahead is the first one past the pass's own. It is used by
  // the next pass that commits, so the offer is kept from every commit.
  logic       pre_second_q;
  logic [7:0] offer0_q;
  logic [7:0] offer1_q;

  always_ff @(posedge clk) begin
    if (commit) begin
      pre_second_q <= a_uses || b_staged;
      offer0_q <= offer0;
      offer1_q <= offer1;
    end
  end

  assign pre_page = pre_second_q ? offer1_q : offer0_q;

  // NEXT STATE
  // After a pass the live state holds the PDU that is open at its end.
  conn_state_t a_next;
  conn_state_t b_next;
  conn_state_t idle_next;
  conn_state_t d_next;
  conn_state_t c_next;

  // Header fields as the state holds them: bytes 2 to 7 stand in the fields
  // of bytes 8 to 15 until PLEN is in.
  typedef struct packed {
    logic [7:0]  ptype;
    logic [7:0]  flags;
    logic [31:0] id_bytes;
    logic [31:0] datao;
    logic [17:0] datal;
  } hdr_fields_t;

  function automatic hdr_fields_t header_fields(input logic [19:0][7:0] b, input logic is_framed);
    hdr_fields_t r;
    r.ptype = b[0];
    r.flags = b[1];
    if (is_framed) begin
      r.id_bytes = {b[11], b[10], b[9], b[8]};
      r.datao = {b[15], b[14], b[13], b[12]};
      r.datal = datal_of(b[19:16]);
    end else begin
      r.id_bytes = {b[7], b[6], b[5], b[4]};
      r.datao = {16'h0, b[3], b[2]};
      r.datal = '0;
    end
    return r;
  endfunction

  function automatic conn_state_t with_header(input conn_state_t base, input logic [19:0][7:0] b,
                                              input logic is_framed);
    conn_state_t r;
    r = base;
    {r.ptype, r.flags, r.id_bytes, r.datao, r.datal} = header_fields(b, is_framed);
    return r;
  endfunction

  always_comb begin
    idle_next = st;
    idle_next.pdu = 1'b0;
    idle_next.live = 1'b0;
    idle_next.framed = 1'b0;
    idle_next.paged = 1'b0;
    idle_next.hcheck_done = 1'b0;
    idle_next.hdr_sent = 1'b0;

    a_next = with_header(st, a_bytes, framed);
    a_next.word = word_c;
    a_next.live = live && !a_drop;
    a_next.paged = st.paged || a_gets;
    a_next.cur_page = a_page;
    if (!st.paged) begin
      a_next.first_page = a_page;
      a_next.start_bank = a_bank;
    end
    a_next.hcheck_done = st.hcheck_done || a_hend;
    a_next.hdgst_ok = a_hend ? dg_h_match : st.hdgst_ok;
    a_next.hdr_sent = st.hdr_sent || a_hdr_push;
    a_next.residue = dg_r_out;

    b_next = with_header(st, b_bytes, b_framed);
    b_next.pdu = 1'b1;
    b_next.live = !b_drop;
    b_next.framed = b_framed;
    b_next.paged = b_staged;
    b_next.hrun_ok = mb_hrun_ok;
    b_next.hcheck_done = b_hchk;
    b_next.hdgst_ok = b_hmatch;
    b_next.hdr_sent = b_hdr_push;
    b_next.drun_ok = mb_drun_ok;
    b_next.start_lane = s;
    b_next.word = '0;
    b_next.last_at = mb_last_at;
    b_next.hend_at = mb_hend_at;
    b_next.rec_at = mb_rec_at;
    b_next.data_at = mb_data_at;
    b_next.residue = dg_r_out;
    b_next.first_page = b_page;
    b_next.cur_page = b_page;
    b_next.start_bank = b_bank;

    // Decode pass: positions only, or the fault.
    if (dec_a) begin
      d_next = with_header(st, a_bytes, 1'b1);
    end else begin
      d_next = with_header(idle_next, b_bytes, 1'b1);
      d_next.start_lane = s;
      d_next.word = '0;
      d_next.live = 1'b1;
    end
    d_next.pdu = 1'b1;
    d_next.framed = 1'b1;
    d_next.last_at = dec_a ? ma_last_at : mb_last_at;
    d_next.hend_at = dec_a ? ma_hend_at : mb_hend_at;
    d_next.rec_at = dec_a ? ma_rec_at : mb_rec_at;
    d_next.data_at = dec_a ? ma_data_at : mb_data_at;
    d_next.hrun_ok = dec_a ? ma_hrun_ok : mb_hrun_ok;
    d_next.drun_ok = dec_a ? ma_drun_ok : mb_drun_ok;
    if (mk_bad) begin
      d_next = idle_next;
      d_next.fault = 1'b1;
    end

    // Commands.
    c_next = st;
    if (pin.kind != ITEM_CONFIGURE) begin
      c_next = idle_next;
      c_next.fault = 1'b0;
      c_next.partial = 1'b0;
    end
    if (pin.kind != ITEM_TEARDOWN) begin
      c_next.cfg = conn_cfg_t'(pin.data[$bits(conn_cfg_t)-1:0]);
    end
  end

  logic pass_ends_at_s;

  assign pass_ends_at_s = a_pass && a_end && b_exists && !b_go;

  // Word counts of a PDU whose positions are new: it opens in this word, or
  // its positions count from a first word that is at most one word back.
  rems_t a_rems;
  rems_t b_rems;
  rems_t d_rems;

  always_comb begin
    a_rems.next_lane = rem_q.next_lane;
    a_rems.last = rem_q.last - 9'(advance);
    a_rems.hend = step3(rem_q.hend, advance);
    a_rems.rec = step3(rem_q.rec, advance);
    a_rems.data = step3(rem_q.data, advance);
    b_rems.next_lane = 7'(mb_last_at[5:0]) + 7'd1;
    b_rems.last = mb_last_at[14:6];
    b_rems.hend = mb_hend_at[8:6];
    b_rems.rec = mb_rec_at[8:6];
    b_rems.data = mb_data_at[8:6];
    d_rems = b_rems;
    if (dec_a) begin
      d_rems.next_lane = 7'(ma_last_at[5:0]) + 7'd1;
      d_rems.last = ma_last_at[14:6] - st.word;
      d_rems.hend = rem3(ma_hend_at[8:6], st.word);
      d_rems.rec = rem3(ma_rec_at[8:6], st.word);
      d_rems.data = rem3(ma_data_at[8:6], st.word);
    end
  end

  // The cases known early are merged first; the new PDU and the decode pass,
  // which wait for the boundary checks, choose last.
  conn_state_t base_next;
  logic        take_b;
  logic        take_d;

  assign take_b = b_go;
  assign take_d = active && (dec_a || dec_b);

  always_comb begin
    base_next = st;
    if (is_cmd) begin
      base_next = c_next;
    end else if (active && pdu && !a_end) begin
      base_next = a_next;
    end else if (active) begin
      base_next = idle_next;
    end
    if (final_pass && is_beat) begin
      base_next.partial = pin.none ? st.partial : (hi != 6'd63);
    end
  end

  conn_state_t kind_next;

  always_comb begin
    kind_next = base_next;
    if (take_d) begin
      kind_next = d_next;
    end
    if (take_b) begin
      kind_next = b_next;
      kind_next.partial = base_next.partial;
    end
  end

  // WIDE FIELDS
  // The header fields, positions, residue and pages matter only while a PDU
  // is open. They take the new PDU's values whenever the pass holds a
  // boundary and the open PDU's otherwise, which the boundary alone decides,
  // so the late choice of the pass kind steers only the flags. A command or
  // an inactive pass keeps them, and a decode of the open PDU keeps its word,
  // residue and pages.
  logic        keep_wide;
  hdr_fields_t a_fields;
  hdr_fields_t b_fields;

  assign keep_wide = is_cmd || !active;
  assign a_fields = header_fields(a_bytes, framed || dec_a);
  assign b_fields = header_fields(b_bytes, b_framed);

  always_comb begin
    st_next = kind_next;
    st_next.cfg = st.cfg;
    if (is_cmd && (pin.kind != ITEM_TEARDOWN)) begin
      st_next.cfg = conn_cfg_t'(pin.data[$bits(conn_cfg_t)-1:0]);
    end
    if (keep_wide) begin
      {st_next.ptype, st_next.flags, st_next.id_bytes, st_next.datao, st_next.datal}
        = {st.ptype, st.flags, st.id_bytes, st.datao, st.datal};
    end else if (b_exists) begin
      {st_next.ptype, st_next.flags, st_next.id_bytes, st_next.datao, st_next.datal} = b_fields;
    end else begin
      {st_next.ptype, st_next.flags, st_next.id_bytes, st_next.datao, st_next.datal} = a_fields;
    end
    st_next.residue = (keep_wide || dec_a) ? st.residue : dg_r_out;
    if (keep_wide || dec_a) begin
      st_next.word = st.word;
      st_next.first_page = st.first_page;
      st_next.cur_page = st.cur_page;
      st_next.start_bank = st.start_bank;
    end else if (b_exists) begin
      st_next.word = '0;
      st_next.first_page = b_page;
      st_next.cur_page = b_page;
      st_next.start_bank = b_bank;
    end else begin
      st_next.word = word_c;
      st_next.first_page = a_first_page;
      st_next.cur_page = a_page;
      st_next.start_bank = a_start_bank;
    end
    st_next.start_lane = st.start_lane;
    st_next.last_at = st.last_at;
    st_next.hend_at = st.hend_at;
    st_next.rec_at = st.rec_at;
    st_next.data_at = st.data_at;
    rem_next = rem_q;
    end_hot_next = end_hot_q;
    if (!keep_wide && dec_a) begin
      st_next.last_at = ma_last_at;
      st_next.hend_at = ma_hend_at;
      st_next.rec_at = ma_rec_at;
      st_next.data_at = ma_data_at;
      rem_next = d_rems;
      end_hot_next = 64'h1 << ma_last_at[5:0];
    end else if (!keep_wide && b_exists) begin
      st_next.start_lane = s;
      st_next.last_at = mb_last_at;
      st_next.hend_at = mb_hend_at;
      st_next.rec_at = mb_rec_at;
      st_next.data_at = mb_data_at;
      rem_next = b_rems;
      end_hot_next = 64'h1 << mb_last_at[5:0];
    end else if (!keep_wide) begin
      rem_next = a_rems;
    end
  end

  // PASS OUTCOME
  logic stall;

  // A decode pass never ends the beat, also when it finds a framing fault;
  // the beat is then taken by a pass of the faulted connection.
  assign final_pass = !(active && (dec_a || dec_b)) && !pass_ends_at_s;
  assign next_lo = pass_ends_at_s ? s : lo_p;
  assign next_lo_hot = pass_ends_at_s ? s_hot : lo_hot_q;

  logic raw_hdr;
  logic raw_cpl;
  logic raw_wr;
  logic raw_wb;

  assign raw_hdr = a_hdr_push || b_hdr_push;
  assign raw_cpl = a_cpl || b_cpl || f_cpl || c_cpl;
  assign raw_wr = a_staged || b_staged;
  assign raw_wb = is_cmd || (is_beat && pin.open && pin.eos && final_pass);
  assign hdr_push = commit && raw_hdr;
  assign hdr_new = b_hdr_push;
  assign hdr_late = a_hdr_push && a_hlate;
  assign cpl_push = commit && raw_cpl;
  assign ev_push = commit && dec_fault;
  assign wr_push = commit && raw_wr;
  assign wb_push = commit && raw_wb;
  assign wb_push_conn = pin.conn;
  assign wb_push_state = st_next;
  assign wb_push_td = (pin.kind == ITEM_TEARDOWN);
  assign hdr_out = hdr_d;
  assign cpl_out = cpl_d;
  assign cpl_td = (pin.kind == ITEM_TEARDOWN);
  assign cpl_check = a_cpl && !a_drop && a_bytes[1][1] && st.drun_ok;

  // The header register is needed only by a pass that can send a header: a
  // new PDU, or an open one whose header is still due or which ends in or
  // next to this word. A held header then costs no pass of a long PDU. A new
  // PDU past lane 40 cannot complete its record in the word, and from lanes
  // 37 to 40 only its lane fact tells, so a header that waits for its digest
  // result costs no pass of the next PDU when that one's digest is in the
  // next word.
  logic hdr_may;
  logic rec_edge;

  assign rec_edge = (facts.rec[40:37] & next_hot[40:37]) != '0;
  assign hdr_may = active && (!pdu || !st.hdr_sent || ((rem_q.last <= 9'd1) && ((rem_q.next_lane <= 7'd36) || rec_edge)));
  assign stall = !loaded_q || page_wait || !out_space || (hdr_may && !hdr_space) || h_retry || dec_retry;
  assign commit = pin_valid && !stall;
  assign done = commit && final_pass;
  assign td_commit = commit && (pin.kind == ITEM_TEARDOWN);
  assign td_has_cpl = cmd_ends_pdu;
  assign cnt_discarded = commit && is_beat && !pin.open;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank_q <= 2'd3;
      wrote_q <= '0;
      turn_q <= 1'b0;
    end else if (wr_push) begin
      last_bank_q <= b_staged ? b_bank : a_bank;
      wrote_q <= {wrote_q[1:0], ({3'b000, a_staged} << a_bank) | ({3'b000, b_staged} << b_bank)};
      if (b_staged && !s3_more) begin
        turn_q <= !turn_q;
      end
    end
  end

  // CHECKS
  // A beat inside a segment continues the live state of its own connection.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pin_valid && is_beat && pin.open && !pin.sos |-> ls_valid && (ls_conn == pin.conn));

  // The first pass of a beat starts at its first kept lane.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(p_load) && pin_valid && is_beat && !pin.none |-> (lo_q == pin.lo));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pin_valid |-> (lo_hot_q == (64'h1 << lo_q)));

  // The last lane one-hot matches the open PDU's position.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pin_valid && loaded_q && active && pdu && framed |-> (next_hot == ((64'h1 << rem_q.next_lane[5:0]) & {64{!rem_q.next_lane[6]}})));

  // Two data runs start in one pass only with the open PDU's run in the
  // digest's low lanes.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && a_dstart && b_simple && b_drun |-> !a_data_high);

  // A new PDU is decoded only with its PLEN in the word.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && pass_dec_b |-> b_plen_in);

  // A pass that sends a header found the register free.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hdr_push |-> hdr_space);

  // Pages are taken in order, and only pages on offer.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pg_take[1] |-> pg_take[0]);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && (a_uses || b_staged || pre_take) |-> (avail != 2'd0));

  // The open PDU is decoded in its second word only past lane 56.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && active && dec_a && dec_wrap |-> (sl[5:3] == 3'd7) && (sl_low != 3'd0));

  // A page taken ahead is used by the very next pass, which is its PDU's.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pre_take |-> final_pass && !(a_uses && b_staged));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && pre_q |-> a_from_pre);

  // At most one record of each kind leaves a pass.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit |-> $onehot0({a_cpl, b_cpl, f_cpl, c_cpl}));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit |-> !(a_hdr_push && b_hdr_push));

  // Records of a pass belong to the PDU that is open, or else to the new one.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && pdu |-> !b_cpl && !(dec_fault && dec_b));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit && !pdu |-> !a_cpl && !c_cpl);

endmodule
