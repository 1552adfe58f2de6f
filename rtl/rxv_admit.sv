// Admission checks against the R2T credit table.
module rxv_admit
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              core_ready,

  // R2T ISSUE
  input  logic              r2t_valid,
  output logic              r2t_ready,
  input  logic [7:0]        r2t_conn,
  input  logic [9:0]        r2t_ttag,
  input  logic [15:0]       r2t_cccid,
  input  logic [31:0]       r2t_offset,
  input  logic [31:0]       r2t_length,
  input  logic [255:0][3:0] conn_epoch,

  // HEADERS AND DECISIONS
  input  logic              hdr_valid,
  output logic              hdr_ready,
  input  hdr_rec_t          hdr,
  input  logic [1:0]        hdr_r2ts,       // R2Ts taken before the header's item, modulo 4
  output logic              dec_valid,
  output decision_t         dec,

  // ORDER AGAINST R2TS
  output logic [1:0]        r2t_count,      // R2Ts taken so far, modulo 4
  output logic [1:0][1:0]   r2t_number,     // the count at the take of the R2T in each slot
  input  logic [1:0]        ingress_held,   // the ingress holds an item from before that R2T

  // CREDIT SWEEP
  input  logic              sw_start,
  input  logic [7:0]        sw_conn,
  input  logic [3:0]        sw_epoch,
  input  logic              td_done,        // the ingress has passed the teardown
  output logic              sw_done,

  output logic              cnt_r2t_overwrite
);

  // First failed check that needs no credit entry
  typedef enum logic [2:0] {
    EARLY_PASS,
    EARLY_HDGST,
    EARLY_TYPE,
    EARLY_FORMAT,
    EARLY_LENGTH
  } early_t;

  // Header fields that the credit lanes compare
  typedef struct packed {
    logic        lane_op;      // H2C data, decided in its credit lane
    logic [1:0]  lane;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cid;
    logic [31:0] datao;
    logic [17:0] datal;
  } fields_t;

  // Header format, checked at S1
  typedef struct packed {
    logic        hdgst_ok;
    logic        known;        // one of the three types
    logic        is_term;
    logic        is_capsule;
    logic        hlen_ok;
    logic        flags_zero;
    logic [1:0]  digests;      // FLAGS bits 1:0
    logic        ttag_high;
    logic [7:0]  pdo;
    logic [17:0] plen;
    conn_cfg_t   cfg;
  } form_t;

  typedef struct packed {
    fields_t fields;
    form_t   form;
  } s1_t;

  typedef struct packed {
    logic [7:0] addr;
    logic [1:0] r2ts;
    s1_t        stage;
  } queued_t;

  typedef struct packed {
    logic        lane_op;
    logic [1:0]  lane;
    logic [7:0]  conn;
    logic [32:0] data_end;
    early_t      early;
  } s2_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [9:0]  ttag;
    logic [15:0] cccid;
    logic [31:0] offset;
    logic [31:0] length;
  } r2t_t;

  // LANE SIGNALS
  logic [3:0]        lane_hdr_req;
  logic [3:0]        lane_hdr_grant;
  logic [3:0]        lane_queued_req;
  logic [3:0]        lane_queued_grant;
  logic [3:0]        lane_r2t_req;
  logic [3:0]        lane_r2t_queued_req;
  logic [3:0]        lane_r2t_grant;
  logic [3:0]        lane_walk_ok;
  logic [3:0]        lane_sweep_busy;
  logic [3:0]        lane_s2_header;
  logic [3:0][3:0]   lane_s2_reason;
  logic [3:0]        lane_s2_r2t;
  logic [3:0]        lane_s2_overwrite;
  logic [3:0]        lane_idle;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  // INCOMING HEADER
  // Only shallow compares sit between the header port and the queue. The rest waits for S1.
  queued_t incoming;

  always_comb begin
    incoming.addr = hdr.ttag[9:2];
    incoming.r2ts = hdr_r2ts;
    incoming.stage.fields.lane_op = hdr.ptype == TYPE_H2CDATA;
    incoming.stage.fields.lane = hdr.ttag[1:0];
    incoming.stage.fields.conn = hdr.conn;
    incoming.stage.fields.epoch = hdr.epoch;
    incoming.stage.fields.cid = hdr.cid;
    incoming.stage.fields.datao = hdr.datao;
    incoming.stage.fields.datal = hdr.datal;
    incoming.stage.form.hdgst_ok = hdr.hdgst_ok;
    incoming.stage.form.known = hdr.ptype == TYPE_TERM || hdr.ptype == TYPE_CAPSULE || hdr.ptype == TYPE_H2CDATA;
    incoming.stage.form.is_term = hdr.ptype == TYPE_TERM;
    incoming.stage.form.is_capsule = hdr.ptype == TYPE_CAPSULE;
    incoming.stage.form.hlen_ok = hdr.hlen == (hdr.ptype == TYPE_CAPSULE ? 8'd72 : 8'd24);
    incoming.stage.form.flags_zero = hdr.flags == 8'd0;
    incoming.stage.form.digests = hdr.flags[1:0];
    incoming.stage.form.ttag_high = hdr.ttag[10];
    incoming.stage.form.pdo = hdr.pdo;
    incoming.stage.form.plen = hdr.plen;
    incoming.stage.form.cfg = hdr.cfg;
  end

  // HEADER QUEUE
  // An empty queue passes the header straight to S0, so an uncontended header loses no cycle.
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  queued_t    queue0;
  queued_t    queue1;
  queued_t    head;
  logic       hdr_take;
  logic       head_valid;
  logic       hdr_go;
  logic       queued_go;
  logic       queue_full_next;
  logic       queue0_load;
  logic       queue1_load;
  logic       r2t_pending;     // the oldest waiting R2T goes before the header at S0
  logic       r2t_queued_pending;

  assign hdr_take = hdr_valid && hdr_ready;
  assign head_valid = queue_count != 2'd0 || hdr_take;
  assign head = queue_count != 2'd0 ? queue0 : incoming;

  // A header behind the oldest waiting R2T is held in every lane, not only in the R2T's own. The
  // younger R2T may be on the header's tag and can go only after the older one.
  for (genvar l = 0; l < 4; l++) begin : gen_hdr_req
    assign lane_hdr_req[l] = head_valid && !r2t_pending && head.stage.fields.lane_op && head.stage.fields.lane == 2'(l);
    assign lane_queued_req[l] = !r2t_queued_pending && queue0.stage.fields.lane_op && queue0.stage.fields.lane == 2'(l);
  end

  assign hdr_go = head_valid && (!head.stage.fields.lane_op || lane_hdr_grant != 4'd0);
  assign queue_count_next = queue_count + {1'b0, hdr_take} - {1'b0, hdr_go};
  assign queue0_load = queue_count == 2'd0 ? hdr_take && !hdr_go : hdr_go && (hdr_take || queue_count == 2'd2);
  assign queue1_load = queue_count == 2'd1 && hdr_take && !hdr_go;

  // The queue fills only when the queued head stays, so ready follows from queue0 and the lanes
  // alone, never from the header port.
  assign queued_go = !queue0.stage.fields.lane_op || lane_queued_grant != 4'd0;
  assign queue_full_next = !queued_go && (queue_count == 2'd2 || (queue_count == 2'd1 && hdr_take));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      hdr_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      hdr_ready <= core_ready && !queue_full_next;
    end
  end

  logic queue0_clk;
  logic queue1_clk;

  rxv_clock_gate u_queue0_gate (
    .clk     (clk),
    .enable  (queue0_load),
    .scan_en (scan_en),
    .gclk    (queue0_clk)
  );

  rxv_clock_gate u_queue1_gate (
    .clk     (clk),
    .enable  (queue1_load),
    .scan_en (scan_en),
    .gclk    (queue1_clk)
  );

  always_ff @(posedge queue0_clk) begin
    queue0 <= queue_count == 2'd2 ? queue1 : incoming;
  end

  always_ff @(posedge queue1_clk) begin
    queue1 <= incoming;
  end

  // HEADER STAGES
  logic        s1_valid;
  logic        s2_valid;
  s1_t         s1_stage;
  logic [16:0] s1_end_low;     // DATAO plus DATAL, bits 16:0
  s2_t         s2_stage;
  logic        s1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= hdr_go;
      s2_valid <= s1_valid;
    end
  end

  rxv_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (hdr_go),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  // The low half of the data's end is added as the header enters, so that S1 has only the carry
  // into the high half ahead of the credit compare.
  always_ff @(posedge s1_clk) begin
    s1_stage <= head.stage;
    s1_end_low <= {1'b0, head.stage.fields.datao[15:0]} + {1'b0, head.stage.fields.datal[15:0]};
  end

  // S1 FORMAT CHECKS
  form_t       form;
  logic [8:0]  header_end;     // HLEN plus the header digest
  logic [17:0] data_end;       // PLEN less the data digest
  logic [17:0] data_bytes;
  logic        data_rules;
  logic        capsule_ok;
  logic        data_ok;
  logic        term_ok;
  logic        format_ok;
  logic        icd_ok;
  logic        maxh2c_ok;
  logic        data_checked;   // an H2C data header passed every check that needs no entry
  early_t      early;

  assign form = s1_stage.form;
  assign header_end = (form.is_capsule ? 9'd72 : 9'd24) + (form.digests[0] ? 9'd4 : 9'd0);
  assign data_end = form.plen - (form.digests[1] ? 18'd4 : 18'd0);
  assign data_bytes = data_end - {10'd0, form.pdo};

  assign data_rules = form.digests[1] == form.cfg.ddgst_en && {1'b0, form.pdo} >= header_end && {10'd0, form.pdo} <= data_end;
  assign capsule_ok = form.pdo != 8'd0 ? data_rules : !form.digests[1] && form.plen == {9'd0, header_end};
  assign data_ok = data_rules && !form.ttag_high && s1_stage.fields.datal == data_bytes && s1_stage.fields.datal != 18'd0;
  assign term_ok = form.flags_zero && form.plen <= 18'd152;
  assign format_ok = form.hlen_ok && (form.is_term ? term_ok : form.digests[0] == form.cfg.hdgst_en && (form.is_capsule ? capsule_ok : data_ok));
  assign icd_ok = form.pdo == 8'd0 || data_bytes <= {2'd0, form.cfg.icd_limit};
  assign maxh2c_ok = s1_stage.fields.datal <= {2'd0, form.cfg.maxh2c};

  // Only H2C data reaches a lane, so its type is known and the in-capsule limit does not apply,
  // which keeps that compare off the lanes' path.
  assign data_checked = form.hdgst_ok && format_ok;

  always_comb begin
    if (!form.hdgst_ok) begin
      early = EARLY_HDGST;
    end else if (!form.known) begin
      early = EARLY_TYPE;
    end else if (!format_ok) begin
      early = EARLY_FORMAT;
    end else if (form.is_capsule && !icd_ok) begin
      early = EARLY_LENGTH;
    end else begin
      early = EARLY_PASS;
    end
  end

  // END OF THE DATA
  // An admitted header has DATAL below 2^16, since MAXH2CDATA is 16 bits, so the sum is split at
  // bit 16 over S0 and S1. For a longer DATAL it is not used.
  logic [32:0] s1_end;

  assign s1_end = {{1'b0, s1_stage.fields.datao[31:16]} + {16'd0, s1_end_low[16]}, s1_end_low[15:0]};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_stage.lane_op <= s1_stage.fields.lane_op;
      s2_stage.lane <= s1_stage.fields.lane;
      s2_stage.conn <= s1_stage.fields.conn;
      s2_stage.data_end <= s1_end;
      s2_stage.early <= early;
    end
  end

  // A header that starts where the header ahead of it ends, for a lane whose entry that one moves
  logic s1_follows;

  assign s1_follows = s1_stage.fields.datao == s2_stage.data_end[31:0];

  // DECISION
  logic [3:0] reason;

  always_comb begin
    case (s2_stage.early)
      EARLY_HDGST: reason = RSN_HDGST;
      EARLY_TYPE: reason = RSN_TYPE;
      EARLY_FORMAT: reason = RSN_FORMAT;
      EARLY_LENGTH: reason = RSN_LENGTH;
      default: reason = s2_stage.lane_op ? lane_s2_reason[s2_stage.lane] : RSN_PASS;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= s2_valid;
    end
    if (s2_valid) begin
      dec.conn <= s2_stage.conn;
      dec.reason <= reason;
    end
  end

  // R2T BUFFER
  // An R2T enters S0 only once every west item and header taken up to its own cycle has passed
  // S0, and then goes ahead of the headers still waiting, which all came after it. Each item
  // carries the count of R2Ts taken before it, and the R2T waits while an item with its own
  // count is ahead. Only the two buffered R2Ts can be waited for, so the count is kept modulo 4.
  // The lanes take the R2T's fields at S1, and its slot is freed when it passes S2.
  r2t_t [1:0]      r2t_slot;
  logic [1:0][3:0] r2t_epoch;
  logic [1:0]      r2t_clear;     // nothing from before the R2T is left ahead of S0
  logic [1:0]      r2t_mark;      // a slot was loaded in the cycle before
  logic [1:0]      r2t_full;
  logic [1:0]      r2t_sent;
  logic            r2t_write;     // slot for the next R2T taken
  logic            r2t_next;      // slot for the next R2T to enter S0
  logic            r2t_retire;    // slot of the oldest R2T
  logic            r2t_s1_slot;
  logic            stamp_valid;
  logic            stamp_slot;
  logic            group_valid;
  logic            group_slot;
  logic            r2t_take;
  logic            r2t_settled_next;
  logic [1:0]      r2t_settled;   // the slot's epoch and limit are in by S1
  logic [1:0]      r2t_next_number;
  logic            r2t_go;
  logic            r2t_done;
  logic [1:0]      r2t_count_next;
  logic [9:0]      r2t_offer_tag;

  assign r2t_take = r2t_valid && r2t_ready;
  assign r2t_offer_tag = r2t_slot[r2t_next].ttag;
  // A header waiting at S0 that came after the R2T shows that nothing older is left, and the R2T
  // must then go first. The registered compare would see that a cycle late, and the header
  // would pass the R2T. Without a header at S0, the registered compare decides.
  assign r2t_next_number = r2t_number[r2t_next];
  assign r2t_settled_next = r2t_full[r2t_next] && !r2t_sent[r2t_next] && r2t_settled[r2t_next];
  assign r2t_pending = r2t_settled_next && (head_valid ? head.r2ts != r2t_next_number : r2t_clear[r2t_next]);
  assign r2t_queued_pending = r2t_settled_next && queue0.r2ts != r2t_next_number;
  assign r2t_go = lane_r2t_grant != 4'd0;
  assign r2t_done = lane_s2_r2t != 4'd0;

  for (genvar l = 0; l < 4; l++) begin : gen_r2t_req
    assign lane_r2t_req[l] = r2t_pending && r2t_offer_tag[1:0] == 2'(l);
    assign lane_r2t_queued_req[l] = r2t_queued_pending && r2t_offer_tag[1:0] == 2'(l);
  end

  assign r2t_count_next = {1'b0, r2t_full[0]} + {1'b0, r2t_full[1]} + {1'b0, r2t_take} - {1'b0, r2t_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      r2t_full <= 2'b00;
      r2t_sent <= 2'b00;
      r2t_write <= 1'b0;
      r2t_next <= 1'b0;
      r2t_retire <= 1'b0;
      stamp_valid <= 1'b0;
      group_valid <= 1'b0;
      r2t_ready <= 1'b0;
      r2t_clear <= 2'b00;
      r2t_settled <= 2'b00;
      r2t_count <= 2'd0;
      cnt_r2t_overwrite <= 1'b0;
    end else begin
      if (r2t_take) begin
        r2t_full[r2t_write] <= 1'b1;
        r2t_sent[r2t_write] <= 1'b0;
        r2t_write <= !r2t_write;
      end
      if (r2t_go) begin
        r2t_sent[r2t_next] <= 1'b1;
        r2t_next <= !r2t_next;
      end
      if (r2t_done) begin
        r2t_full[r2t_retire] <= 1'b0;
        r2t_retire <= !r2t_retire;
      end
      if (r2t_take) begin
        r2t_count <= r2t_count + 2'd1;
      end
      // The compare in the cycle of the take sees neither the slot's count nor the item taken
      // with it, so it is ignored, and so is the next one, which lets the epoch and limit in.
      for (int s = 0; s < 2; s++) begin
        if (r2t_take && r2t_write == 1'(s)) begin
          r2t_settled[s] <= 1'b0;
        end else if (r2t_mark[s]) begin
          r2t_settled[s] <= 1'b1;
        end
        r2t_clear[s] <= !(r2t_take && r2t_write == 1'(s)) && !r2t_mark[s] && !ingress_held[s]
                     && !(queue_count != 2'd0 && queue0.r2ts == r2t_number[s])
                     && !(queue_count == 2'd2 && queue1.r2ts == r2t_number[s]);
      end
      stamp_valid <= r2t_take;
      group_valid <= stamp_valid;
      r2t_ready <= core_ready && r2t_count_next != 2'd2;
      cnt_r2t_overwrite <= lane_s2_overwrite != 4'd0;
    end
    if (r2t_take) begin
      stamp_slot <= r2t_write;
      r2t_number[r2t_write] <= r2t_count;
    end
    group_slot <= stamp_slot;
    r2t_s1_slot <= r2t_next;
  end

  assign r2t_mark = {stamp_valid && stamp_slot, stamp_valid && !stamp_slot};

  // EPOCH STAMP
  // The epoch is sampled in the cycle after the take, from the registered connection. The 256-way
  // select takes two stages, sixteen groups by the low connection bits and then the group.
  logic [15:0][3:0] stamp_group;
  logic [3:0]       stamp_low;
  logic [3:0]       group_pick;
  logic             group_clk;

  assign stamp_low = r2t_slot[stamp_slot].conn[3:0];
  assign group_pick = r2t_slot[group_slot].conn[7:4];

  rxv_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (stamp_valid),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 16; g++) begin
      stamp_group[g] <= conn_epoch[16 * g + int'(stamp_low)];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      r2t_epoch[group_slot] <= stamp_group[group_pick];
    end
  end

  // CREDIT LIMIT
  // The entry keeps R2TO plus R2TL, worked out in the cycle after the take.
  logic [1:0][32:0] r2t_limit;
  logic [1:0]       r2t_live;

  always_ff @(posedge clk) begin
    if (stamp_valid) begin
      r2t_limit[stamp_slot] <= {1'b0, r2t_slot[stamp_slot].offset} + {1'b0, r2t_slot[stamp_slot].length};
      r2t_live[stamp_slot] <= r2t_slot[stamp_slot].length != 32'd0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_r2t_slot
    logic slot_clk;
    r2t_t slot;

    rxv_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (r2t_take && r2t_write == 1'(s)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= '{conn: r2t_conn, ttag: r2t_ttag, cccid: r2t_cccid, offset: r2t_offset, length: r2t_length};
    end

    assign r2t_slot[s] = slot;
  end

  // RESET WALK
  logic       walking;
  logic [7:0] walk_addr;
  logic       walk_go;

  assign walk_go = walking && lane_walk_ok == 4'hF;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_addr <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      if (walk_go) begin
        walk_addr <= walk_addr + 8'd1;
        if (walk_addr == 8'hFF) begin
          walking <= 1'b0;
        end
      end
      if (!walking && lane_idle == 4'hF) begin
        core_ready <= 1'b1;
      end
    end
  end

  // CREDIT SWEEP
  // The lanes start clearing only once every header that came before the teardown has entered
  // them, so those headers are decided against their credit as it stood. At td_done the ingress
  // holds no older header, and the ones still ahead are in the queue or at the port. The sweep
  // waits until that many headers have gone.
  // It also waits for every R2T buffered at sw_start to pass S2. Such an R2T may carry the old
  // epoch, and written behind the sweep's step on its address it would outlive the teardown.
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_FENCE,
    SWEEP_RUN
  } sweep_phase_t;

  sweep_phase_t sweep_phase;
  logic         fence_seen;
  logic [1:0]   fence_left;    // headers still ahead of the sweep
  logic [1:0]   fence_ahead;
  logic         fence_take;
  logic [1:0]   r2t_ahead;     // buffered R2Ts still ahead of the sweep
  logic [1:0]   r2t_buffered;
  logic         sweep_go;
  logic         sweep_slot;
  logic [7:0]   sweep_conn;
  logic [3:0]   sweep_epoch;

  assign fence_take = td_done && (sweep_phase == SWEEP_FENCE || sw_start);
  assign fence_ahead = queue_count + {1'b0, hdr_valid} - {1'b0, hdr_go};
  assign r2t_buffered = {1'b0, r2t_full[0]} + {1'b0, r2t_full[1]};
  assign sweep_go = sweep_phase == SWEEP_FENCE && fence_seen && fence_left == 2'd0 && r2t_ahead == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_phase <= SWEEP_IDLE;
      fence_seen <= 1'b0;
      fence_left <= 2'd0;
      r2t_ahead <= 2'd0;
      sweep_slot <= 1'b0;
      sw_done <= 1'b0;
    end else begin
      sw_done <= sweep_phase == SWEEP_RUN && lane_sweep_busy == 4'd0;
      if (fence_take) begin
        fence_seen <= 1'b1;
        fence_left <= fence_ahead;
      end else if (sw_start) begin
        fence_seen <= 1'b0;
      end else if (hdr_go && fence_left != 2'd0) begin
        fence_left <= fence_left - 2'd1;
      end
      if (sw_start) begin
        r2t_ahead <= r2t_buffered - {1'b0, r2t_done};
      end else if (r2t_done && r2t_ahead != 2'd0) begin
        r2t_ahead <= r2t_ahead - 2'd1;
      end
      case (sweep_phase)
        SWEEP_IDLE: begin
          if (sw_start) begin
            sweep_phase <= SWEEP_FENCE;
          end
        end
        SWEEP_FENCE: begin
          if (sweep_go) begin
            sweep_phase <= SWEEP_RUN;
            sweep_slot <= 1'b1;
          end
        end
        default: begin
          sweep_slot <= !sweep_slot;
          if (lane_sweep_busy == 4'd0) begin
            sweep_phase <= SWEEP_IDLE;
          end
        end
      endcase
    end
    if (sw_start) begin
      sweep_conn <= sw_conn;
      sweep_epoch <= sw_epoch;
    end
  end

  // CREDIT LANES
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    rxv_credit_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .hdr_req      (lane_hdr_req[l]),
      .hdr_addr     (head.addr),
      .hdr_grant    (lane_hdr_grant[l]),
      .queued_req   (lane_queued_req[l]),
      .queued_addr  (queue0.addr),
      .queued_grant (lane_queued_grant[l]),
      .r2t_req      (lane_r2t_req[l]),
      .r2t_queued_req (lane_r2t_queued_req[l]),
      .r2t_addr     (r2t_offer_tag[9:2]),
      .r2t_grant    (lane_r2t_grant[l]),
      .walk_go      (walk_go),
      .walk_addr    (walk_addr),
      .walk_ok      (lane_walk_ok[l]),
      .sweep_start  (sweep_go),
      .sweep_slot   (sweep_slot),
      .sweep_conn   (sweep_conn),
      .sweep_epoch  (sweep_epoch),
      .sweep_busy   (lane_sweep_busy[l]),
      .s1_conn      (s1_stage.fields.conn),
      .s1_epoch     (s1_stage.fields.epoch),
      .s1_cid       (s1_stage.fields.cid),
      .s1_datao     (s1_stage.fields.datao),
      .s1_end       (s1_end),
      .s1_follows   (s1_follows),
      .s1_checked   (data_checked),
      .s1_maxh2c_ok (maxh2c_ok),
      .s2_header    (lane_s2_header[l]),
      .s2_reason    (lane_s2_reason[l]),
      .r2t_live     (r2t_live[r2t_s1_slot]),
      .r2t_conn     (r2t_slot[r2t_s1_slot].conn),
      .r2t_epoch    (r2t_epoch[r2t_s1_slot]),
      .r2t_cccid    (r2t_slot[r2t_s1_slot].cccid),
      .r2t_offset   (r2t_slot[r2t_s1_slot].offset),
      .r2t_limit    (r2t_limit[r2t_s1_slot]),
      .s2_r2t       (lane_s2_r2t[l]),
      .s2_overwrite (lane_s2_overwrite[l]),
      .idle         (lane_idle[l]),
      .mem_ce       (mem_ce[l]),
      .mem_we       (mem_we[l]),
      .mem_addr     (mem_addr[l]),
      .mem_wdata    (mem_wdata[l]),
      .mem_rdata    (mem_rdata[l])
    );
  end

  // CREDIT MACROS
  rxv_sram_256x128 u_credit0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  rxv_sram_256x128 u_credit1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  rxv_sram_256x128 u_credit2 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  rxv_sram_256x128 u_credit3 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  // ASSERTIONS
  a_hdr_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr));
  a_ready_after_walk: assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_ready || r2t_ready |-> core_ready);
  a_core_ready_holds: assert property (@(posedge clk) disable iff (rst !== 1'b0) core_ready |=> core_ready);
  a_sweep_single: assert property (@(posedge clk) disable iff (rst !== 1'b0) sw_start |-> core_ready && sweep_phase == SWEEP_IDLE);
  a_fence_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0) td_done |-> sweep_phase == SWEEP_FENCE || sw_start);
  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) hdr_take |-> queue_count != 2'd2);
  a_queued_go: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count != 2'd0 |-> queued_go == hdr_go);
  a_r2t_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) r2t_done |-> r2t_full[r2t_retire] && r2t_sent[r2t_retire]);
  a_r2t_single: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_s2_r2t));
  a_r2t_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0) r2t_ahead <= r2t_buffered);
  a_header_lane: assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_s2_header == (s2_valid && s2_stage.lane_op ? 4'd1 << s2_stage.lane : 4'd0));

endmodule
