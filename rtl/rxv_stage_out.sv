// Release output: read word queues, realignment to lane 0, east and capsule registers, and the cut.
module rxv_stage_out
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [255:0][3:0] conn_epoch,

  // TABLE ENTRY
  input  logic              alloc_valid,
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
  output logic              table_space,

  // READ DATA
  input  logic [3:0]        read_issue,
  output logic [3:0]        read_space,
  input  logic [3:0]        read_arrive,
  input  logic [3:0][511:0] read_data,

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
  output logic              cap_last
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;

  // RELEASE TABLE
  typedef struct packed {
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic        capsule;
    logic [15:0] cid;
    logic [9:0]  ttag;
    logic [31:0] offset;
    logic [15:0] length;
    logic        last_pdu;
    logic        has_cap;
    logic        has_data;
    logic [5:0]  cap_shift;
    logic [1:0]  cap_bank;
    logic [1:0]  cap_words;
    logic [5:0]  data_shift;
    logic [1:0]  data_bank;
    logic [8:0]  data_words;
    logic [10:0] data_beats;
    logic [6:0]  data_last;
  } slot_t;

  slot_t [SLOTS-1:0]      slot;
  logic [SLOTS-1:0]       slot_cut;
  logic [SLOT_BITS-1:0]   alloc_ptr;
  logic [SLOT_BITS-1:0]   free_ptr;
  logic [SLOT_BITS-1:0]   beat_ptr;         // release whose beats are being made
  logic [SLOT_BITS:0]     slot_count;       // releases held
  logic [SLOT_BITS:0]     wait_count;       // releases not yet fully read

  assign table_space = slot_count != (SLOT_BITS + 1)'(SLOTS);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic gclk;

    rxv_clock_gate u_gate (
      .clk     (clk),
      .enable  (alloc_valid && alloc_ptr == SLOT_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // A capsule's descriptor carries no tag, offset or LAST_PDU.
    slot_t stored;

    always_ff @(posedge gclk) begin
      stored.conn <= alloc_conn;
      stored.epoch <= alloc_epoch;
      stored.capsule <= alloc_cap;
      stored.cid <= alloc_cid;
      stored.ttag <= alloc_cap ? 10'd0 : alloc_ttag;
      stored.offset <= alloc_cap ? 32'd0 : alloc_datao;
      stored.length <= alloc_length;
      stored.last_pdu <= ~alloc_cap & alloc_last_pdu;
      stored.has_cap <= alloc_cap;
      stored.has_data <= alloc_data;
      stored.cap_shift <= alloc_cap_shift;
      stored.cap_bank <= alloc_cap_bank;
      stored.cap_words <= alloc_cap_words;
      stored.data_shift <= alloc_data_shift;
      stored.data_bank <= alloc_data_bank;
      stored.data_words <= alloc_data_words;
      stored.data_beats <= alloc_data_beats;
      stored.data_last <= alloc_data_last;
    end

    assign slot[i] = stored;
  end

  // READ WORD QUEUES, TWO WORDS PER BANK
  logic [3:0][511:0] queue_head;
  logic [3:0][1:0]   queue_count;
  logic [3:0][1:0]   queue_claim;     // words held or on their way
  logic [3:0]        pop;
  logic [3:0]        head_load;
  logic [3:0]        head_from_next;
  logic [3:0]        next_load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_from_next[b] = pop[b] & (queue_count[b] == 2'd2);
      head_load[b] = head_from_next[b] | (read_arrive[b] & ((queue_count[b] == 2'd0) | ((queue_count[b] == 2'd1) & pop[b])));
      next_load[b] = read_arrive[b] & (queue_count[b] == 2'd1) & ~pop[b];
      read_space[b] = queue_claim[b] != 2'd2;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic         head_clk;
    logic         next_clk;
    logic [511:0] head_word;
    logic [511:0] next_word;

    rxv_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load[b]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    rxv_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_load[b]),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_from_next[b])
        head_word <= next_word;
      else
        head_word <= read_data[b];
    end

    always_ff @(posedge next_clk)
      next_word <= read_data[b];

    assign queue_head[b] = head_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_claim <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= queue_count[b] + {1'b0, read_arrive[b]} - {1'b0, pop[b]};
        queue_claim[b] <= queue_claim[b] + {1'b0, read_issue[b]} - {1'b0, pop[b]};
      end
    end
  end

  // CONSUMER
  // It turns the words of each segment into beats, taking the second word of a beat as the next beat's first.
  logic        seg_open;          // a segment is part done
  logic        seg_cap;
  logic [1:0]  seg_bank;
  logic [8:0]  seg_left;          // words not yet taken
  logic [10:0] seg_beats;         // beats not yet made
  logic        seg_first;

  logic        cur_live;
  logic        cur_cap;
  logic [1:0]  cur_bank;
  logic [8:0]  cur_left;
  logic [10:0] cur_beats;
  logic        cur_first;
  logic [1:0]  bank_a;
  logic [1:0]  bank_b;
  logic        need_a;
  logic        need_b;
  logic        have;
  logic        produce;
  logic [1:0]  used;

  logic        beat_valid;
  logic        beat_open;
  logic        beat_leave;

  logic        next_last_seg;
  logic        next_more;
  logic        next_last_rel;
  logic        next_first_rel;
  logic [6:0]  next_len;
  logic [5:0]  next_shift;

  assign cur_live = wait_count != '0;
  assign cur_cap = seg_open ? seg_cap : slot[beat_ptr].has_cap;
  assign cur_first = seg_open ? seg_first : 1'b1;

  always_comb begin
    if (seg_open) begin
      cur_bank = seg_bank;
      cur_left = seg_left;
      cur_beats = seg_beats;
    end else if (slot[beat_ptr].has_cap) begin
      cur_bank = slot[beat_ptr].cap_bank;
      cur_left = {7'b0, slot[beat_ptr].cap_words};
      cur_beats = 11'd1;
    end else begin
      cur_bank = slot[beat_ptr].data_bank;
      cur_left = slot[beat_ptr].data_words;
      cur_beats = slot[beat_ptr].data_beats;
    end
  end

  assign bank_a = cur_bank;
  assign bank_b = cur_bank + 2'd1;
  assign need_a = cur_first | (cur_left != 9'd0);
  assign need_b = cur_first & (cur_left >= 9'd2);
  assign have = (~need_a | (queue_count[bank_a] != 2'd0)) & (~need_b | (queue_count[bank_b] != 2'd0));
  assign beat_open = ~beat_valid | beat_leave;
  assign produce = beat_open & cur_live & have;
  assign used = {1'b0, need_a} + {1'b0, need_b};

  always_comb begin
    for (int b = 0; b < 4; b++)
      pop[b] = produce & ((need_a & (bank_a == 2'(b))) | (need_b & (bank_b == 2'(b))));
  end

  assign next_last_seg = cur_beats == 11'd1;
  assign next_more = cur_cap & slot[beat_ptr].has_data;
  assign next_last_rel = next_last_seg & ~next_more;
  assign next_first_rel = cur_first & (cur_cap | ~slot[beat_ptr].has_cap);
  assign next_len = (cur_cap | ~next_last_seg) ? 7'd64 : slot[beat_ptr].data_last;
  assign next_shift = cur_cap ? slot[beat_ptr].cap_shift : slot[beat_ptr].data_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_open <= 1'b0;
      beat_ptr <= '0;
    end else if (produce) begin
      if (next_last_rel) begin
        seg_open <= 1'b0;
        beat_ptr <= beat_ptr + 1'b1;
      end else begin
        seg_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      if (next_last_seg) begin
        seg_cap <= 1'b0;
        seg_bank <= slot[beat_ptr].data_bank;
        seg_left <= slot[beat_ptr].data_words;
        seg_beats <= slot[beat_ptr].data_beats;
        seg_first <= 1'b1;
      end else begin
        seg_cap <= cur_cap;
        seg_bank <= cur_bank + used;
        seg_left <= cur_left - {7'b0, used};
        seg_beats <= cur_beats - 11'd1;
        seg_first <= 1'b0;
      end
    end
  end

  // BEAT STAGE
  logic [511:0] low_word;
  logic [511:0] high_word;
  logic         beat_cap;
  logic         beat_last_seg;
  logic         beat_last_rel;
  logic         beat_first_rel;
  logic [6:0]   beat_len;
  logic [5:0]   beat_shift;
  logic [SLOT_BITS-1:0] beat_id;
  logic         beat_clk;

  rxv_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (produce),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (cur_first) begin
      low_word <= queue_head[bank_a];
      high_word <= queue_head[bank_b];
    end else begin
      low_word <= high_word;
      high_word <= queue_head[bank_a];
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      beat_cap <= cur_cap;
      beat_last_seg <= next_last_seg;
      beat_last_rel <= next_last_rel;
      beat_first_rel <= next_first_rel;
      beat_len <= next_len;
      beat_shift <= next_shift;
      beat_id <= beat_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= produce | (beat_valid & ~beat_leave);
  end

  // REALIGN
  logic [1023:0] pair;
  logic [511:0]  aligned;
  logic [63:0]   keep_full;

  assign pair = {high_word, low_word};
  assign aligned = pair[{1'b0, beat_shift, 3'b000} +: 512];
  assign keep_full = beat_len[6] ? 64'hFFFF_FFFF_FFFF_FFFF : ~(64'hFFFF_FFFF_FFFF_FFFF << beat_len[5:0]);

  // CUT
  // Two lookups cover the release in the beat stage and the one being read, so a release
  // is checked from before its first beat can reach the port.
  logic                 hit_a;
  logic [SLOT_BITS-1:0] target_a;
  logic                 hit_b;
  logic [SLOT_BITS-1:0] target_b;
  logic                 cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_a <= 1'b0;
      hit_b <= 1'b0;
    end else begin
      hit_a <= beat_valid & (conn_epoch[slot[beat_id].conn] != slot[beat_id].epoch);
      hit_b <= cur_live & (conn_epoch[slot[beat_ptr].conn] != slot[beat_ptr].epoch);
    end
    target_a <= beat_id;
    target_b <= beat_ptr;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_ptr == SLOT_BITS'(i))
        slot_cut[i] <= 1'b0;
      else if ((hit_a && target_a == SLOT_BITS'(i)) || (hit_b && target_b == SLOT_BITS'(i)))
        slot_cut[i] <= 1'b1;
    end
  end

  assign cut = slot_cut[beat_id] | (hit_a & (target_a == beat_id)) | (hit_b & (target_b == beat_id));

  // HANDOVER TO THE PORTS
  // A beat goes out only when the other port holds nothing, which keeps both ports in release order.
  logic out_started;        // the release has offered an east beat
  logic out_dead;           // the release was cut, the rest of it is dropped
  logic out_half;           // the first SQE half is out
  logic started;
  logic dead;
  logic east_drop;
  logic east_abort;
  logic east_load;
  logic sqe_drop;
  logic cap_load;
  logic handover;

  assign started = ~beat_first_rel & out_started;
  assign dead = ~beat_first_rel & out_dead;
  assign east_drop = beat_valid & ~beat_cap & (dead | (cut & ~started));
  assign east_abort = ~dead & cut & started;
  assign east_load = beat_valid & ~beat_cap & ~(dead | (cut & ~started)) & (~dma_valid | dma_ready) & ~cap_valid;
  assign sqe_drop = beat_valid & beat_cap & ~out_half & cut;
  assign cap_load = beat_valid & beat_cap & (~cap_valid | cap_ready) & (out_half | (~cut & ~dma_valid));
  assign beat_leave = east_drop | east_load | sqe_drop | (cap_load & out_half);
  assign handover = east_drop | east_load | sqe_drop | cap_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_started <= 1'b0;
      out_dead <= 1'b0;
      out_half <= 1'b0;
    end else begin
      if (handover) begin
        out_started <= started | (east_load & ~east_abort);
        out_dead <= dead | east_drop | sqe_drop | (east_load & east_abort);
      end
      if (cap_load)
        out_half <= ~out_half;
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
    dma_desc <= {6'd0, slot[beat_id].epoch, east_abort, slot[beat_id].last_pdu, slot[beat_id].length,
                 slot[beat_id].offset, slot[beat_id].ttag, slot[beat_id].cid, 1'b0, slot[beat_id].capsule,
                 slot[beat_id].conn};
    if (rst) begin
      dma_keep <= '0;
      dma_last <= 1'b0;
    end else begin
      dma_keep <= east_keep;
      dma_last <= east_abort | beat_last_seg;
    end
  end

  // CAPSULE REGISTERS
  logic cap_clk;

  rxv_clock_gate u_cap_gate (
    .clk     (clk),
    .enable  (cap_load | rst),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_data <= out_half ? aligned[511:256] : aligned[255:0];
    cap_conn <= slot[beat_id].conn;
    if (rst)
      cap_last <= 1'b0;
    else
      cap_last <= out_half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_valid <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      if (east_load)
        dma_valid <= 1'b1;
      else if (dma_ready)
        dma_valid <= 1'b0;
      if (cap_load)
        cap_valid <= 1'b1;
      else if (cap_ready)
        cap_valid <= 1'b0;
    end
  end

  // TABLE POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      free_ptr <= '0;
      slot_count <= '0;
      wait_count <= '0;
    end else begin
      if (alloc_valid)
        alloc_ptr <= alloc_ptr + 1'b1;
      if (beat_leave && beat_last_rel)
        free_ptr <= free_ptr + 1'b1;
      slot_count <= slot_count + (SLOT_BITS + 1)'(alloc_valid) - (SLOT_BITS + 1)'(beat_leave & beat_last_rel);
      wait_count <= wait_count + (SLOT_BITS + 1)'(alloc_valid) - (SLOT_BITS + 1)'(produce & next_last_rel);
    end
  end

  // RELEASE STATE FOR TEARDOWN
  logic [7:0] out_conn;
  logic [3:0] out_epoch;

  always_ff @(posedge clk) begin
    if (east_load || cap_load) begin
      out_conn <= slot[beat_id].conn;
      out_epoch <= slot[beat_id].epoch;
    end
  end

  assign rel_active = dma_valid | cap_valid | (slot_count != '0);
  assign rel_conn = (dma_valid | cap_valid) ? out_conn : slot[free_ptr].conn;
  assign rel_epoch = (dma_valid | cap_valid) ? out_epoch : slot[free_ptr].epoch;

  // CHECKS
  table_room    : assert property (@(posedge clk) disable iff (rst) alloc_valid |-> table_space);
  claim_room    : assert property (@(posedge clk) disable iff (rst) (read_issue & ~read_space) == 4'h0);
  queue_room    : assert property (@(posedge clk) disable iff (rst) (read_arrive & {queue_count[3] == 2'd2, queue_count[2] == 2'd2, queue_count[1] == 2'd2, queue_count[0] == 2'd2}) == 4'h0);
  east_holds    : assert property (@(posedge clk) disable iff (rst) dma_valid && !dma_ready |=> dma_valid && $stable(dma_data) && $stable(dma_keep) && $stable(dma_desc) && $stable(dma_last));
  cap_holds     : assert property (@(posedge clk) disable iff (rst) cap_valid && !cap_ready |=> cap_valid && $stable(cap_data) && $stable(cap_conn) && $stable(cap_last));
  keep_from_0   : assert property (@(posedge clk) disable iff (rst) dma_valid |-> ((dma_keep + 64'd1) & dma_keep) == 64'd0);
  keep_full_mid : assert property (@(posedge clk) disable iff (rst) dma_valid && !dma_last |-> &dma_keep);
  one_port      : assert property (@(posedge clk) disable iff (rst) !(dma_valid && cap_valid));

endmodule
