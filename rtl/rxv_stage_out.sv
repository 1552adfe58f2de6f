// Release output: read word queues, realignment to lane 0, the east, capsule and event registers, and the cut.
module rxv_stage_out
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [255:0][3:0] conn_epoch,
  input  logic              td_flag,
  input  logic [7:0]        td_flag_conn,

  // TABLE ENTRY
  input  logic              alloc_valid,
  input  logic [1:0]        alloc_kind,         // 0 dropped, 1 released, 2 termination, 3 silent drop
  input  logic [3:0]        alloc_reason,
  input  logic [7:0]        alloc_ptype,
  input  logic [7:0]        alloc_conn,
  input  logic [3:0]        alloc_epoch,
  input  logic [15:0]       alloc_cid,
  input  logic [9:0]        alloc_ttag,
  input  logic [31:0]       alloc_datao,
  input  logic [15:0]       alloc_length,
  input  logic              alloc_last_pdu,
  input  logic              alloc_cap,
  input  logic              alloc_data,
  input  logic [5:0]        alloc_cap_shift,
  input  logic [1:0]        alloc_cap_bank,
  input  logic [1:0]        alloc_cap_words,
  input  logic [5:0]        alloc_data_shift,
  input  logic [1:0]        alloc_data_bank,
  input  logic [8:0]        alloc_data_words,
  input  logic [10:0]       alloc_data_beats,
  input  logic [6:0]        alloc_data_last,
  input  logic              alloc_pages,
  input  logic [7:0]        alloc_first_page,
  input  logic [7:0]        alloc_last_page,
  output logic              table_space,

  // READ DATA
  input  logic [3:0]        read_issue,
  output logic [3:0]        read_space,
  input  logic [3:0]        read_arrive,
  input  logic [3:0][511:0] read_data,

  // FINISHED RELEASES
  output logic              ret_valid,
  output logic [7:0]        ret_first,
  output logic [7:0]        ret_last,
  output logic              rls_done,

  // RELEASE ON OFFER
  output logic              rel_active,
  output logic [7:0]        rel_conn,
  output logic [3:0]        rel_epoch,

  // EAST PORT
  output logic              dma_valid,
  input  logic              dma_ready,
  output logic [511:0]      dma_data,
  output logic [63:0]       dma_keep,
  output logic [95:0]       dma_desc,
  output logic              dma_last,

  // CAPSULE PORT
  output logic              cap_valid,
  input  logic              cap_ready,
  output logic [255:0]      cap_data,
  output logic [7:0]        cap_conn,
  output logic              cap_last,

  // PDU EVENTS AND COUNTS
  output logic              ev_pdu_valid,
  input  logic              ev_pdu_ready,
  output logic [63:0]       ev_pdu_data,
  output logic              cnt_released,
  output logic              cnt_dropped
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;

  // RELEASE TABLE
  // Every release taken from the tracker holds a slot until its last beat leaves the beat stage.
  typedef struct packed {
    logic        capsule;
    logic        has_data;
    logic [5:0]  cap_shift;
    logic [1:0]  cap_bank;
    logic [1:0]  cap_words;
    logic [5:0]  data_shift;
    logic [1:0]  data_bank;
    logic [8:0]  data_words;
    logic [10:0] data_beats;
    logic [6:0]  data_last;
    logic        pages;
    logic [7:0]  first_page;
    logic [7:0]  last_page;
    logic [7:0]  conn;
    logic [3:0]  epoch;
  } walk_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  reason;
    logic [7:0]  ptype;
    logic [15:0] cid;
    logic [9:0]  ttag;
    logic [31:0] offset;
    logic [15:0] length;
    logic        last_pdu;
    walk_t       walk;
  } slot_t;

  slot_t [SLOTS-1:0]    slot;
  logic [SLOTS-1:0]     slot_cut;
  logic [SLOT_BITS-1:0] alloc_ptr;
  logic [SLOT_BITS-1:0] fetch_ptr;
  logic [SLOT_BITS-1:0] free_ptr;
  logic [SLOT_BITS:0]   held;             // slots in use
  logic [SLOT_BITS:0]   unfetched;        // slots not yet in the prefetch register

  assign table_space = held != (SLOT_BITS + 1)'(SLOTS);

  // A capsule's descriptor carries no tag, offset or LAST_PDU, and an event carries the
  // identifiers only of the PDU types that have them.
  logic alloc_h2c;
  logic alloc_ids;

  assign alloc_h2c = alloc_ptype == TYPE_H2CDATA;
  assign alloc_ids = alloc_h2c | (alloc_ptype == TYPE_CAPSULE) | (alloc_ptype == TYPE_TERM);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic  gclk;
    slot_t stored;

    rxv_clock_gate u_gate (
      .clk     (clk),
      .enable  (alloc_valid && alloc_ptr == SLOT_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored.kind <= alloc_kind;
      stored.reason <= alloc_reason;
      stored.ptype <= alloc_ptype;
      stored.cid <= alloc_ids ? alloc_cid : 16'd0;
      stored.ttag <= alloc_h2c ? alloc_ttag : 10'd0;
      stored.offset <= alloc_cap ? 32'd0 : alloc_datao;
      stored.length <= alloc_length;
      stored.last_pdu <= ~alloc_cap & alloc_last_pdu;
      stored.walk.capsule <= alloc_cap;
      stored.walk.has_data <= alloc_data;
      stored.walk.cap_shift <= alloc_cap_shift;
      stored.walk.cap_bank <= alloc_cap_bank;
      stored.walk.cap_words <= alloc_cap_words;
      stored.walk.data_shift <= alloc_data_shift;
      stored.walk.data_bank <= alloc_data_bank;
      stored.walk.data_words <= alloc_data_words;
      stored.walk.data_beats <= alloc_data_beats;
      stored.walk.data_last <= alloc_data_last;
      stored.walk.pages <= alloc_pages;
      stored.walk.first_page <= alloc_first_page;
      stored.walk.last_page <= alloc_last_page;
      stored.walk.conn <= alloc_conn;
      stored.walk.epoch <= alloc_epoch;
    end

    assign slot[i] = stored;
  end

  // READ WORD QUEUES, THREE WORDS PER BANK
  // Arriving words go straight into a free entry, so the macro output meets no select on its way.
  // A word holds its entry for at least two read slots, and a PDU at lane 12 reads one bank in
  // every slot, so a third entry per bank is what lets the reads run ahead of the consumer.
  localparam int DEPTH = 3;

  logic [3:0][511:0]     head;
  logic [3:0][DEPTH-1:0] queue_write;   // entry that the next word fills, one-hot
  logic [3:0][DEPTH-1:0] queue_read;    // entry at the head, one-hot
  logic [3:0][DEPTH-1:0] queue_count;   // words held, thermometer coded
  logic [3:0][DEPTH-1:0] queue_claim;   // words held or on their way, thermometer coded
  logic [3:0]            pop;           // the beat stage takes the head word
  logic [3:0]            pop_sqe;       // the SQE stage takes a word, behind the head if pop is set
  logic [3:0][DEPTH-1:0] sqe_pick;      // entry that the SQE stage takes, one-hot
  logic [3:0][511:0]     sqe_word;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [DEPTH-1:0][511:0] entry;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         gclk;
      logic [511:0] word;

      rxv_clock_gate u_gate (
        .clk     (clk),
        .enable  (read_arrive[b] & queue_write[b][e]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk)
        word <= read_data[b];

      assign entry[e] = word;
    end

    always_comb begin
      head[b] = '0;
      sqe_word[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head[b] = head[b] | (entry[e] & {512{queue_read[b][e]}});
        sqe_word[b] = sqe_word[b] | (entry[e] & {512{sqe_pick[b][e]}});
      end
    end
  end

  // A pop depends on the port ready inputs, which come late, so the counts are thermometer coded
  // and every outcome (none, one or two words taken) is worked out before the pops select one.
  // A word arrives only into a claimed entry, so adding it never overflows the count.
  logic [3:0][DEPTH-1:0] count_add;
  logic [3:0][DEPTH-1:0] claim_add;
  logic [3:0][DEPTH-1:0] read_one;
  logic [3:0][DEPTH-1:0] read_two;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_space[b] = ~queue_claim[b][DEPTH-1];
      count_add[b] = read_arrive[b] ? {queue_count[b][DEPTH-2:0], 1'b1} : queue_count[b];
      claim_add[b] = read_issue[b] ? {queue_claim[b][DEPTH-2:0], 1'b1} : queue_claim[b];
      read_one[b] = {queue_read[b][DEPTH-2:0], queue_read[b][DEPTH-1]};
      read_two[b] = {read_one[b][DEPTH-2:0], read_one[b][DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        queue_write[b] <= DEPTH'(1);
        queue_read[b] <= DEPTH'(1);
      end
      queue_count <= '0;
      queue_claim <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_arrive[b])
          queue_write[b] <= {queue_write[b][DEPTH-2:0], queue_write[b][DEPTH-1]};
        if (pop[b] && pop_sqe[b]) begin
          queue_read[b] <= read_two[b];
          queue_count[b] <= count_add[b] >> 2;
          queue_claim[b] <= claim_add[b] >> 2;
        end else if (pop[b] || pop_sqe[b]) begin
          queue_read[b] <= read_one[b];
          queue_count[b] <= count_add[b] >> 1;
          queue_claim[b] <= claim_add[b] >> 1;
        end else begin
          queue_count[b] <= count_add[b];
          queue_claim[b] <= claim_add[b];
        end
      end
    end
  end

  // PREFETCH
  // The next release waits in registers, so the consumer never selects from the table.
  logic                 next_valid;
  logic                 next_load;
  logic                 next_take;
  logic [SLOT_BITS-1:0] next_id;
  walk_t                next_rel;
  logic                 next_clk;

  assign next_load = ~next_valid & (unfetched != '0);

  rxv_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_rel <= slot[fetch_ptr].walk;
    next_id <= fetch_ptr;
  end

  // CONSUMER
  // It turns each release's payload words into beats, taking the second word of a beat as the
  // next beat's first. A capsule's SQE does not pass through it: its words are taken into the SQE
  // stage in the cycle that the capsule becomes the release being consumed, which is the cycle
  // in which the release before it makes its last beat, so the SQE costs the consumer no cycle.
  logic                 cur_valid;
  logic [SLOT_BITS-1:0] cur_id;
  logic [7:0]           cur_conn;
  logic [3:0]           cur_epoch;
  logic                 cur_capsule;
  logic                 cur_pages;
  logic [7:0]           cur_first_page;
  logic [7:0]           cur_last_page;
  logic                 cur_clk;

  typedef struct packed {
    logic        first_rel;     // no beat of the release made yet
    logic        null_rel;      // the release has no payload to read
    logic        first;
    logic [1:0]  bank;
    logic [8:0]  left;          // words not yet taken
    logic [10:0] beats;         // beats not yet made
    logic [5:0]  shift;
    logic [6:0]  last;          // bytes in the last beat
  } seg_t;

  seg_t                 seg;

  logic [1:0]           bank_a;
  logic [1:0]           bank_b;
  logic                 need_a;
  logic                 need_b;
  logic                 have;
  logic                 produce;
  logic [1:0]           used;
  logic                 rel_end;
  logic                 b_valid;
  logic                 b_leave;
  logic                 make_ok;          // a beat can be made once the beat stage is free
  logic                 make_now;
  logic                 make_east;        // a beat is made if dma_ready
  logic                 s_valid;
  logic                 sqe_ok;           // the next release needs no SQE, or can take it now

  assign bank_a = seg.bank;
  assign bank_b = seg.bank + 2'd1;
  assign need_a = ~seg.null_rel & (seg.first | (seg.left != 9'd0));
  assign need_b = ~seg.null_rel & seg.first & (seg.left >= 9'd2);
  assign have = (~need_a | queue_count[bank_a][0]) & (~need_b | queue_count[bank_b][0]);
  assign make_ok = cur_valid & have;
  assign make_now = make_ok & (~b_valid | leave_now);
  assign make_east = make_ok & leave_east;
  assign produce = make_now | (make_east & dma_ready);
  assign used = {1'b0, need_a} + {1'b0, need_b};
  assign rel_end = seg.null_rel | (seg.beats == 11'd1);
  assign next_take = next_valid & (~cur_valid | (produce & rel_end)) & sqe_ok;

  logic [3:0] pop_want;       // banks whose head word the current release's next beat takes
  logic [3:0] sqe_want;       // banks that hold a word of the next release's SQE
  logic [3:0] sqe_there;
  logic [3:0] sqe_keep;       // SQE word that the data's first beat takes too
  logic       sqe_shared;

  // The word that ends the SQE and starts the data is read once, so the SQE stage copies it and
  // leaves it in its queue for the data's first beat.
  assign sqe_shared = next_rel.has_data & (next_rel.cap_words == 2'd2) &
                      (next_rel.data_bank == next_rel.cap_bank + 2'd1);

  // The SQE's words lie behind the words that the current release's last beat takes. They are
  // looked for from registers alone: the take of the next release, which follows the late ready
  // input, only decides whether they are popped.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic behind;
      pop_want[b] = (need_a & (bank_a == 2'(b))) | (need_b & (bank_b == 2'(b)));
      sqe_want[b] = next_rel.capsule & ((next_rel.cap_bank == 2'(b)) |
                                        ((next_rel.cap_words == 2'd2) & (next_rel.cap_bank + 2'd1 == 2'(b))));
      sqe_keep[b] = sqe_shared & (next_rel.cap_bank + 2'd1 == 2'(b));
      behind = cur_valid & pop_want[b];
      sqe_pick[b] = behind ? read_one[b] : queue_read[b];
      sqe_there[b] = ~sqe_want[b] | (behind ? queue_count[b][1] : queue_count[b][0]);
    end
  end

  assign pop = ({4{make_now}} & pop_want) | ({4{make_east & dma_ready}} & pop_want);
  assign pop_sqe = {4{next_take}} & sqe_want & ~sqe_keep;

  assign sqe_ok = ~next_rel.capsule | (~s_valid & (&sqe_there));

  rxv_clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (next_take),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_id <= next_id;
    cur_conn <= next_rel.conn;
    cur_epoch <= next_rel.epoch;
    cur_capsule <= next_rel.capsule;
    cur_pages <= next_rel.pages;
    cur_first_page <= next_rel.first_page;
    cur_last_page <= next_rel.last_page;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~next_take);
      cur_valid <= next_take | (cur_valid & ~(produce & rel_end));
    end
  end

  // The next segment state is worked out for both outcomes, and produce, which follows the late
  // ready inputs, only selects.

  seg_t seg_loaded;
  seg_t seg_stepped;
  seg_t seg_if_made;
  seg_t seg_if_not;

  always_comb begin
    seg_loaded.first_rel = 1'b1;
    seg_loaded.null_rel = ~next_rel.has_data;
    seg_loaded.first = next_rel.has_data;
    seg_loaded.bank = next_rel.data_bank;
    seg_loaded.left = next_rel.data_words;
    seg_loaded.beats = next_rel.data_beats;
    seg_loaded.shift = next_rel.data_shift;
    seg_loaded.last = next_rel.data_last;

    seg_stepped = seg;
    seg_stepped.first_rel = 1'b0;
    seg_stepped.first = 1'b0;
    seg_stepped.bank = seg.bank + used;
    seg_stepped.left = seg.left - {7'b0, used};
    seg_stepped.beats = seg.beats - 11'd1;

    seg_if_made = rel_end ? seg_loaded : seg_stepped;
    seg_if_not = cur_valid ? seg : seg_loaded;
  end

  always_ff @(posedge clk)
    seg <= produce ? seg_if_made : seg_if_not;

  // SQE STAGE
  // The SQE is rotated to lane 0 on its way in, from the two words that hold it, and waits here
  // for the capsule port. Its release's beats wait behind it in the beat stage.
  logic [SLOT_BITS-1:0] s_id;
  logic [7:0]           s_conn;
  logic [3:0]           s_epoch;
  logic [511:0]         s_data;
  logic [1023:0]        s_pair;
  logic                 s_load;
  logic                 s_leave;
  logic                 s_clk;

  assign s_load = next_take & next_rel.capsule;
  assign s_pair = {sqe_word[next_rel.cap_bank + 2'd1], sqe_word[next_rel.cap_bank]};

  // The registers load whenever the stage is empty and a capsule is next, so that the gate
  // does not wait for the late ready input. Only s_valid follows the take.
  rxv_clock_gate u_sqe_gate (
    .clk     (clk),
    .enable  (~s_valid & next_valid & next_rel.capsule),
    .scan_en (scan_en),
    .gclk    (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_data <= s_pair[{1'b0, next_rel.cap_shift, 3'b000} +: 512];
    s_id <= next_id;
    s_conn <= next_rel.conn;
    s_epoch <= next_rel.epoch;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s_valid <= 1'b0;
    else
      s_valid <= s_load | (s_valid & ~s_leave);
  end

  // PAGE RETURN
  // Once its last word is taken a release needs its pages no more, so they go back here.
  always_ff @(posedge clk) begin
    if (rst)
      ret_valid <= 1'b0;
    else
      ret_valid <= produce & rel_end & cur_pages;
  end

  always_ff @(posedge clk) begin
    if (produce && rel_end) begin
      ret_first <= cur_first_page;
      ret_last <= cur_last_page;
    end
  end

  // BEAT STAGE
  logic [511:0]         low_word;
  logic [511:0]         high_word;
  logic                 b_null;
  logic                 b_capsule;
  logic                 b_first_rel;
  logic                 b_seg_first;      // first beat of its segment
  logic                 b_last_rel;
  logic [6:0]           b_len;
  logic [5:0]           b_shift;
  logic [SLOT_BITS-1:0] b_id;
  logic [7:0]           b_conn;
  logic [3:0]           b_epoch;
  logic                 beat_clk;

  rxv_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (produce),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (seg.first) begin
      low_word <= head[bank_a];
      high_word <= head[bank_b];
    end else begin
      low_word <= high_word;
      high_word <= head[bank_a];
    end
    b_null <= seg.null_rel;
    b_capsule <= cur_capsule;
    b_first_rel <= seg.first_rel;
    b_seg_first <= seg.first;
    b_last_rel <= rel_end;
    b_len <= (seg.beats != 11'd1) ? 7'd64 : seg.last;
    b_shift <= seg.shift;
    b_id <= cur_id;
    b_conn <= cur_conn;
    b_epoch <= cur_epoch;
  end

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= produce | (b_valid & ~b_leave);
  end

  // REALIGN
  logic [1023:0] pair;
  logic [511:0]  aligned;
  logic [63:0]   keep_full;

  assign pair = {high_word, low_word};
  assign aligned = pair[{1'b0, b_shift, 3'b000} +: 512];
  assign keep_full = b_len[6] ? 64'hFFFF_FFFF_FFFF_FFFF : ~(64'hFFFF_FFFF_FFFF_FFFF << b_len[5:0]);

  // CUT
  // The epochs of the release in the beat stage and of the one being consumed are looked up from
  // registers, and a hit marks the slot, so a release is checked before its first beat leaves.
  logic                 hit_a;
  logic [SLOT_BITS-1:0] target_a;
  logic                 hit_b;
  logic [SLOT_BITS-1:0] target_b;
  logic                 cut;

  // An epoch advance also marks every slot of its connection. The compares above see only the
  // two releases at the front, and one that waits further back through 16 advances would find
  // its own epoch again. The advance is registered first, so the compare feeds the mark directly.
  logic                 fence_valid;
  logic [7:0]           fence_conn;

  always_ff @(posedge clk) begin
    if (rst)
      fence_valid <= 1'b0;
    else
      fence_valid <= td_flag;
  end

  always_ff @(posedge clk) begin
    fence_conn <= td_flag_conn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_a <= 1'b0;
      hit_b <= 1'b0;
    end else begin
      hit_a <= b_valid & (conn_epoch[b_conn] != b_epoch);
      hit_b <= cur_valid & (conn_epoch[cur_conn] != cur_epoch);
    end
    target_a <= b_id;
    target_b <= cur_id;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_ptr == SLOT_BITS'(i))
        slot_cut[i] <= fence_valid & (alloc_conn == fence_conn);
      else if ((hit_a && target_a == SLOT_BITS'(i)) || (hit_b && target_b == SLOT_BITS'(i)) ||
               (fence_valid && slot[i].walk.conn == fence_conn))
        slot_cut[i] <= 1'b1;
    end
  end

  assign cut = slot_cut[b_id] | (hit_a & (target_a == b_id)) | (hit_b & (target_b == b_id));

  // The SQE stage's release was the next one, which is not looked up, until the cycle before it
  // came here; the fence marks cover it up to then, and the compares of the release being
  // consumed and of the beat stage from then on.
  logic s_cut;

  assign s_cut = slot_cut[s_id] | (hit_a & (target_a == s_id)) | (hit_b & (target_b == s_id));

  // HANDOVER TO THE PORTS
  // The east and capsule ports run side by side, each in release order. An SQE goes from the SQE
  // stage into the capsule port as the port's last beat is taken, or into an empty port, whatever
  // the east port holds. The capsule's first beat in the beat stage, data or none, waits until
  // its SQE has left the SQE stage in an earlier cycle, so in-capsule data enters the east port no
  // earlier than the cycle in which the first SQE beat is offered. A release whose epoch changed
  // before its first beat left is dropped whole and reported as fenced: for a capsule that is
  // decided in the SQE stage. One that has started is cut: an abort beat ends it. A capsule whose
  // SQE has left but none of whose data has reached the east port loses the data without one.
  // Every release without a beat on a port waits until both ports are empty, so its event still
  // follows every beat of the releases before it; the SQE of a later capsule waits behind such an
  // event too. A capsule without data ends with a beat-stage pass of its own that waits for nothing.
  logic       b_wait;           // the beat's release is a capsule whose SQE has not left yet
  logic       b_go;
  logic       b_east;
  logic       out_dead;         // the rest of the release is dropped
  logic       out_killed;       // the release was dropped before it started
  logic       dead;
  logic       killed;
  logic       quiet;            // the beat ends a release without a beat on a port
  logic       ev_has;
  logic       ev_free;
  logic       ev_load;
  logic       east_drop;
  logic       east_abort;
  logic       east_go;
  logic       east_load;
  logic       leave_now;        // the beat leaves whatever the ready inputs are
  logic       leave_east;       // the beat leaves if dma_ready
  logic [3:0] ev_kind;
  logic [3:0] ev_reason;

  logic [SLOTS-1:0] sqe_killed;

  assign b_wait = b_capsule & b_first_rel & s_valid & (s_id == b_id);
  assign b_go = b_valid & ~b_wait;
  assign dead = ~b_first_rel & out_dead;
  assign killed = b_first_rel ? (b_capsule ? sqe_killed[b_id] : (cut & ~b_null)) : out_killed;
  assign b_east = b_go & ~b_null & ~killed;
  assign quiet = b_go & b_last_rel & (b_null | killed);
  assign ev_has = killed | (slot[b_id].kind == 2'd0) | (slot[b_id].kind == 2'd2);
  assign ev_free = ~ev_pdu_valid | ev_pdu_ready;
  assign ev_load = quiet & ev_has & ~dma_valid & ~cap_valid & ev_free;
  assign east_drop = b_east & (dead | (cut & b_seg_first));
  assign east_abort = ~dead & cut & ~b_seg_first;
  assign east_go = b_east & ~east_drop;
  assign east_load = east_go & (~dma_valid | dma_ready);

  // The ready inputs arrive late in the cycle, so they only pick among terms made from registers.
  assign leave_now = east_drop | (east_go & ~dma_valid) | (b_go & killed & ~b_last_rel) | ev_load |
                     (quiet & ~ev_has & (b_capsule | (~dma_valid & ~cap_valid)));
  assign leave_east = east_go & dma_valid;
  assign b_leave = leave_now | (leave_east & dma_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_dead <= 1'b0;
      out_killed <= 1'b0;
    end else begin
      if (b_leave) begin
        out_dead <= dead | east_drop | (east_load & east_abort) | killed;
        out_killed <= killed;
      end
    end
  end

  // EVENT REGISTER
  logic ev_clk;

  assign ev_kind = (~killed & (slot[b_id].kind == 2'd2)) ? EVT_TERM : EVT_DROP;
  assign ev_reason = killed ? RSN_FENCED : slot[b_id].reason;

  rxv_clock_gate u_ev_gate (
    .clk     (clk),
    .enable  (ev_load),
    .scan_en (scan_en),
    .gclk    (ev_clk)
  );

  always_ff @(posedge ev_clk)
    ev_pdu_data <= {ev_kind, ev_reason, b_conn, b_epoch, slot[b_id].ptype, slot[b_id].cid, slot[b_id].ttag, 10'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pdu_valid <= 1'b0;
      cnt_released <= 1'b0;
      cnt_dropped <= 1'b0;
    end else begin
      ev_pdu_valid <= ev_load | (ev_pdu_valid & ~ev_pdu_ready);
      cnt_released <= (ev_load & (ev_kind == EVT_TERM)) | (b_first_rel & ~killed & (east_load | (b_capsule & b_leave)));
      cnt_dropped <= ev_load & (ev_kind == EVT_DROP);
    end
  end

  // EAST REGISTERS
  logic         east_clk;
  logic [63:0]  east_keep;
  logic [511:0] east_mask;

  assign east_keep = east_abort ? 64'd0 : keep_full;

  always_comb begin
    for (int i = 0; i < 64; i++)
      east_mask[8 * i +: 8] = {8{east_keep[i]}};
  end

  // The gates also open in reset, which clears keep and last so that no port bit but data is unknown.
  rxv_clock_gate u_east_gate (
    .clk     (clk),
    .enable  (east_load | rst),
    .scan_en (scan_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge east_clk) begin
    dma_data <= aligned & east_mask;
    dma_desc <= {6'd0, b_epoch, east_abort, slot[b_id].last_pdu, slot[b_id].length, slot[b_id].offset,
                 slot[b_id].ttag, slot[b_id].cid, 1'b0, b_capsule, b_conn};
    if (rst) begin
      dma_keep <= '0;
      dma_last <= 1'b0;
    end else begin
      dma_keep <= east_keep;
      dma_last <= east_abort | b_last_rel;
    end
  end

  // CAPSULE REGISTERS
  // The SQE leaves the SQE stage whole, its second half waiting behind the first. It enters an
  // empty port, or a port whose last beat is taken in the same cycle, so SQEs back to back leave
  // with no idle cycle between them. cap_ready only picks among terms made from registers.
  logic         cap_clk;
  logic         cap_step;
  logic         cap_rest_valid;
  logic [255:0] cap_rest;
  logic         s_kill;
  logic         s_send;           // the SQE may go into the port
  logic         cap_load;

  assign s_kill = s_valid & s_cut;
  assign s_send = s_valid & ~s_cut & ~(quiet & ev_has);
  assign cap_load = s_send & (~cap_valid | (~cap_rest_valid & cap_ready));
  assign s_leave = s_kill | cap_load;
  assign cap_step = cap_valid & cap_ready & cap_rest_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_ptr == SLOT_BITS'(i))
        sqe_killed[i] <= 1'b0;
      else if (s_kill && s_id == SLOT_BITS'(i))
        sqe_killed[i] <= 1'b1;
    end
  end

  rxv_clock_gate u_cap_gate (
    .clk     (clk),
    .enable  (cap_load | cap_step | rst),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_data <= cap_rest_valid ? cap_rest : s_data[255:0];
    cap_rest <= s_data[511:256];
    if (rst)
      cap_last <= 1'b0;
    else
      cap_last <= cap_rest_valid;
  end

  logic [3:0] cap_epoch;

  always_ff @(posedge clk) begin
    if (cap_load) begin
      cap_conn <= s_conn;
      cap_epoch <= s_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_valid <= 1'b0;
      cap_valid <= 1'b0;
      cap_rest_valid <= 1'b0;
    end else begin
      dma_valid <= east_load | (dma_valid & ~dma_ready);
      cap_valid <= cap_load | (cap_valid & ~(cap_ready & ~cap_rest_valid));
      cap_rest_valid <= cap_load | (cap_rest_valid & ~cap_step);
    end
  end

  // TABLE POINTERS
  logic slot_free;

  assign slot_free = b_leave & b_last_rel;

  always_ff @(posedge clk) begin
    if (rst)
      rls_done <= 1'b0;
    else
      rls_done <= slot_free;
  end

  logic [SLOT_BITS:0]   held_if_free;
  logic [SLOT_BITS:0]   held_no_free;
  logic [SLOT_BITS-1:0] free_next;

  assign held_no_free = held + (SLOT_BITS + 1)'(alloc_valid);
  assign held_if_free = held_no_free - 1'b1;
  assign free_next = free_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      fetch_ptr <= '0;
      free_ptr <= '0;
      held <= '0;
      unfetched <= '0;
    end else begin
      if (alloc_valid)
        alloc_ptr <= alloc_ptr + 1'b1;
      if (next_load)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (slot_free)
        free_ptr <= free_next;
      held <= slot_free ? held_if_free : held_no_free;
      unfetched <= unfetched + (SLOT_BITS + 1)'(alloc_valid) - (SLOT_BITS + 1)'(next_load);
    end
  end

  // RELEASE STATE FOR TEARDOWN
  // The two ports can hold beats of different releases and connections, so each port keeps a
  // flag that its beat's epoch has moved on. A port with that flag is shown to the sweep first,
  // then the oldest release in the table. A port beat without it is of its connection's current
  // epoch and can never hold up a teardown.
  logic dma_stale;
  logic cap_stale;
  logic dma_fenced;
  logic cap_fenced;
  logic load_fenced;
  logic sqe_fenced;
  logic dma_old;
  logic cap_old;

  assign dma_fenced = fence_valid & (dma_desc[7:0] == fence_conn);
  assign cap_fenced = fence_valid & (cap_conn == fence_conn);
  assign load_fenced = cut | (fence_valid & (b_conn == fence_conn));
  assign sqe_fenced = fence_valid & (s_conn == fence_conn);

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_stale <= 1'b0;
      cap_stale <= 1'b0;
    end else begin
      dma_stale <= east_load ? load_fenced : dma_stale | dma_fenced;
      cap_stale <= cap_load ? sqe_fenced : cap_stale | cap_fenced;
    end
  end

  assign dma_old = dma_valid & (dma_stale | dma_fenced);
  assign cap_old = cap_valid & (cap_stale | cap_fenced);

  always_comb begin
    rel_active = dma_old | cap_old | (held != '0);
    if (cap_old) begin
      rel_conn = cap_conn;
      rel_epoch = cap_epoch;
    end else if (dma_old) begin
      rel_conn = dma_desc[7:0];
      rel_epoch = dma_desc[89:86];
    end else begin
      rel_conn = slot[free_ptr].walk.conn;
      rel_epoch = slot[free_ptr].walk.epoch;
    end
  end

  // CHECKS
  table_room    : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> table_space);
  claim_room    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_issue & ~read_space) == 4'h0);
  queue_room    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_arrive & {queue_count[3][DEPTH-1], queue_count[2][DEPTH-1], queue_count[1][DEPTH-1], queue_count[0][DEPTH-1]}) == 4'h0);
  pop_held      : assert property (@(posedge clk) disable iff (rst !== 1'b0) ((pop | pop_sqe) & ~{queue_count[3][0], queue_count[2][0], queue_count[1][0], queue_count[0][0]}) == 4'h0);
  pop_two_held  : assert property (@(posedge clk) disable iff (rst !== 1'b0) (pop & pop_sqe & ~{queue_count[3][1], queue_count[2][1], queue_count[1][1], queue_count[0][1]}) == 4'h0);
  sqe_stage_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) s_load |-> !s_valid);
  east_holds    : assert property (@(posedge clk) disable iff (rst !== 1'b0) dma_valid && !dma_ready |=> dma_valid && $stable(dma_data) && $stable(dma_keep) && $stable(dma_desc) && $stable(dma_last));
  cap_holds     : assert property (@(posedge clk) disable iff (rst !== 1'b0) cap_valid && !cap_ready |=> cap_valid && $stable(cap_data) && $stable(cap_conn) && $stable(cap_last));
  keep_from_0   : assert property (@(posedge clk) disable iff (rst !== 1'b0) dma_valid |-> ((dma_keep + 64'd1) & dma_keep) == 64'd0);
  keep_full_mid : assert property (@(posedge clk) disable iff (rst !== 1'b0) dma_valid && !dma_last |-> &dma_keep);
  sqe_first     : assert property (@(posedge clk) disable iff (rst !== 1'b0) east_load && b_capsule && b_first_rel |-> !(s_valid && s_id == b_id) && !sqe_killed[b_id]);
  sqe_sent_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) cap_load |-> !ev_load);
  dma_old_shown : assert property (@(posedge clk) disable iff (rst !== 1'b0) dma_valid && conn_epoch[dma_desc[7:0]] != dma_desc[89:86] |-> dma_old);
  cap_old_shown : assert property (@(posedge clk) disable iff (rst !== 1'b0) cap_valid && conn_epoch[cap_conn] != cap_epoch |-> cap_old);
  ev_holds      : assert property (@(posedge clk) disable iff (rst !== 1'b0) ev_pdu_valid && !ev_pdu_ready |=> ev_pdu_valid && $stable(ev_pdu_data));
  ev_after_data : assert property (@(posedge clk) disable iff (rst !== 1'b0) ev_load |-> !dma_valid && !cap_valid);
  words_used    : assert property (@(posedge clk) disable iff (rst !== 1'b0) produce && !seg.null_rel && seg.beats == 11'd1 |-> seg.left == 9'(used));

endmodule
