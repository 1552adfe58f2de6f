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
  output logic              dec_valid,
  output decision_t         dec,

  // CREDIT SWEEP
  input  logic              sw_start,
  input  logic [7:0]        sw_conn,
  input  logic [3:0]        sw_epoch,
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

  // Header fields carried from S1 to S3
  typedef struct packed {
    logic        lane_op;      // H2C data, decided in its credit lane
    logic [1:0]  lane;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cid;
    logic [31:0] datao;
    logic [17:0] datal;
    early_t      early;
    logic        maxh2c_ok;
  } stage_t;

  typedef struct packed {
    logic [7:0] addr;
    stage_t     stage;
  } queued_t;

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
  logic [3:0]        lane_r2t_req;
  logic [3:0]        lane_r2t_grant;
  logic [3:0]        lane_walk_ok;
  logic [3:0]        lane_sweep_busy;
  logic [3:0]        lane_s3_header;
  logic [3:0][3:0]   lane_s3_reason;
  logic [3:0]        lane_s3_r2t;
  logic [3:0]        lane_s3_overwrite;
  logic [3:0]        lane_idle;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  // CHECKS WITHOUT THE CREDIT ENTRY
  logic        is_term;
  logic        is_capsule;
  logic        is_data;
  logic [8:0]  header_end;     // HLEN plus the header digest
  logic [17:0] data_end;       // PLEN less the data digest
  logic [17:0] data_bytes;
  logic        data_rules;
  logic        capsule_ok;
  logic        data_ok;
  logic        term_ok;
  logic        hlen_ok;
  logic        format_ok;
  logic        icd_ok;
  queued_t     incoming;

  assign is_term = hdr.ptype == TYPE_TERM;
  assign is_capsule = hdr.ptype == TYPE_CAPSULE;
  assign is_data = hdr.ptype == TYPE_H2CDATA;

  assign header_end = {1'b0, hdr.hlen} + (hdr.flags[0] ? 9'd4 : 9'd0);
  assign data_end = hdr.plen - (hdr.flags[1] ? 18'd4 : 18'd0);
  assign data_bytes = data_end - {10'd0, hdr.pdo};

  assign data_rules = hdr.flags[1] == hdr.cfg.ddgst_en && {1'b0, hdr.pdo} >= header_end && {10'd0, hdr.pdo} <= data_end;
  assign capsule_ok = hdr.pdo != 8'd0 ? data_rules : !hdr.flags[1] && hdr.plen == {9'd0, header_end};
  assign data_ok = data_rules && !hdr.ttag[10] && hdr.datal == data_bytes && hdr.datal != 18'd0;
  assign term_ok = hdr.flags == 8'd0 && hdr.plen <= 18'd152;
  assign hlen_ok = hdr.hlen == (is_capsule ? 8'd72 : 8'd24);
  assign format_ok = hlen_ok && (is_term ? term_ok : hdr.flags[0] == hdr.cfg.hdgst_en && (is_capsule ? capsule_ok : data_ok));
  assign icd_ok = hdr.pdo == 8'd0 || data_bytes <= {2'd0, hdr.cfg.icd_limit};

  always_comb begin
    incoming.addr = hdr.ttag[9:2];
    incoming.stage.lane_op = is_data;
    incoming.stage.lane = hdr.ttag[1:0];
    incoming.stage.conn = hdr.conn;
    incoming.stage.epoch = hdr.epoch;
    incoming.stage.cid = hdr.cid;
    incoming.stage.datao = hdr.datao;
    incoming.stage.datal = hdr.datal;
    incoming.stage.maxh2c_ok = hdr.datal <= {2'd0, hdr.cfg.maxh2c};
    if (!hdr.hdgst_ok) begin
      incoming.stage.early = EARLY_HDGST;
    end else if (!(is_term || is_capsule || is_data)) begin
      incoming.stage.early = EARLY_TYPE;
    end else if (!format_ok) begin
      incoming.stage.early = EARLY_FORMAT;
    end else if (is_capsule && !icd_ok) begin
      incoming.stage.early = EARLY_LENGTH;
    end else begin
      incoming.stage.early = EARLY_PASS;
    end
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
  logic       queue0_load;
  logic       queue1_load;

  assign hdr_take = hdr_valid && hdr_ready;
  assign head_valid = queue_count != 2'd0 || hdr_take;
  assign head = queue_count != 2'd0 ? queue0 : incoming;

  for (genvar l = 0; l < 4; l++) begin : gen_hdr_req
    assign lane_hdr_req[l] = head_valid && head.stage.lane_op && head.stage.lane == 2'(l);
  end

  assign hdr_go = head_valid && (!head.stage.lane_op || lane_hdr_grant != 4'd0);
  assign queue_count_next = queue_count + {1'b0, hdr_take} - {1'b0, hdr_go};
  assign queue0_load = queue_count == 2'd0 ? hdr_take && !hdr_go : hdr_go && (hdr_take || queue_count == 2'd2);
  assign queue1_load = queue_count == 2'd1 && hdr_take && !hdr_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      hdr_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      hdr_ready <= core_ready && queue_count_next != 2'd2;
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
  logic   s1_valid;
  logic   s2_valid;
  logic   s3_valid;
  stage_t s1_stage;
  stage_t s2_stage;
  stage_t s3_stage;
  logic   s1_clk;
  logic   s2_clk;
  logic   s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= hdr_go;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  rxv_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (hdr_go),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  rxv_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  rxv_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_stage <= head.stage;
  end

  always_ff @(posedge s2_clk) begin
    s2_stage <= s1_stage;
  end

  always_ff @(posedge s3_clk) begin
    s3_stage <= s2_stage;
  end

  // DECISION
  logic [3:0] reason;

  always_comb begin
    case (s3_stage.early)
      EARLY_HDGST: reason = RSN_HDGST;
      EARLY_TYPE: reason = RSN_TYPE;
      EARLY_FORMAT: reason = RSN_FORMAT;
      EARLY_LENGTH: reason = RSN_LENGTH;
      default: reason = s3_stage.lane_op ? lane_s3_reason[s3_stage.lane] : RSN_PASS;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= s3_valid;
    end
    if (s3_valid) begin
      dec.conn <= s3_stage.conn;
      dec.reason <= reason;
    end
  end

  // R2T BUFFER
  // An R2T waits four cycles before it may enter S0, so that a header completing at the west port
  // in the cycle the R2T is taken reaches S0 first. From the fifth cycle it goes ahead of headers,
  // which completed after it was taken. Entries leave when their R2T passes S3.
  r2t_t [1:0]      r2t_slot;
  logic [1:0][3:0] r2t_epoch;
  logic [1:0][2:0] r2t_age;
  logic [1:0]      r2t_full;
  logic [1:0]      r2t_sent;
  logic            r2t_write;     // slot for the next R2T taken
  logic            r2t_next;      // slot for the next R2T to enter S0
  logic            r2t_retire;    // slot of the oldest R2T
  logic            stamp_valid;
  logic            stamp_slot;
  logic            r2t_take;
  logic            r2t_pending;
  logic            r2t_older;
  logic            r2t_go;
  logic            r2t_done;
  logic [1:0]      r2t_count_next;
  logic [9:0]      r2t_offer_tag;

  assign r2t_take = r2t_valid && r2t_ready;
  assign r2t_offer_tag = r2t_slot[r2t_next].ttag;
  assign r2t_pending = r2t_full[r2t_next] && !r2t_sent[r2t_next] && r2t_age[r2t_next] >= 3'd4;
  assign r2t_older = r2t_age[r2t_next] == 3'd5;
  assign r2t_go = lane_r2t_grant != 4'd0;
  assign r2t_done = lane_s3_r2t != 4'd0;

  for (genvar l = 0; l < 4; l++) begin : gen_r2t_req
    assign lane_r2t_req[l] = r2t_pending && r2t_offer_tag[1:0] == 2'(l);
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
      r2t_ready <= 1'b0;
      r2t_age <= '0;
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
      for (int s = 0; s < 2; s++) begin
        if (r2t_take && r2t_write == 1'(s)) begin
          r2t_age[s] <= 3'd0;
        end else if (r2t_age[s] != 3'd5) begin
          r2t_age[s] <= r2t_age[s] + 3'd1;
        end
      end
      stamp_valid <= r2t_take;
      r2t_ready <= core_ready && r2t_count_next != 2'd2;
      cnt_r2t_overwrite <= lane_s3_overwrite != 4'd0;
    end
    if (r2t_take) begin
      stamp_slot <= r2t_write;
    end
  end

  // The epoch is read in the cycle after the take, from the registered connection.
  always_ff @(posedge clk) begin
    if (stamp_valid) begin
      r2t_epoch[stamp_slot] <= conn_epoch[r2t_slot[stamp_slot].conn];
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
  logic       sweeping;
  logic       sweep_slot;
  logic [7:0] sweep_conn;
  logic [3:0] sweep_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
      sweep_slot <= 1'b0;
      sw_done <= 1'b0;
    end else begin
      sw_done <= sweeping && lane_sweep_busy == 4'd0;
      if (sw_start) begin
        sweeping <= 1'b1;
        sweep_slot <= 1'b1;
      end else if (sweeping) begin
        sweep_slot <= !sweep_slot;
        if (lane_sweep_busy == 4'd0) begin
          sweeping <= 1'b0;
        end
      end
    end
    if (sw_start) begin
      sweep_conn <= sw_conn;
      sweep_epoch <= sw_epoch;
    end
  end

  // CREDIT LANES
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    rxv_credit_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .hdr_req       (lane_hdr_req[l]),
      .hdr_addr      (head.addr),
      .hdr_grant     (lane_hdr_grant[l]),
      .r2t_req       (lane_r2t_req[l]),
      .r2t_older     (r2t_older),
      .r2t_addr      (r2t_offer_tag[9:2]),
      .r2t_grant     (lane_r2t_grant[l]),
      .walk_go       (walk_go),
      .walk_addr     (walk_addr),
      .walk_ok       (lane_walk_ok[l]),
      .sweep_start   (sw_start),
      .sweep_slot    (sweep_slot),
      .sweep_conn    (sweep_conn),
      .sweep_epoch   (sweep_epoch),
      .sweep_busy    (lane_sweep_busy[l]),
      .hdr_conn      (s3_stage.conn),
      .hdr_epoch     (s3_stage.epoch),
      .hdr_cid       (s3_stage.cid),
      .hdr_datao     (s3_stage.datao),
      .hdr_datal     (s3_stage.datal),
      .hdr_checked   (s3_stage.early == EARLY_PASS),
      .hdr_maxh2c_ok (s3_stage.maxh2c_ok),
      .s3_header     (lane_s3_header[l]),
      .s3_reason     (lane_s3_reason[l]),
      .r2t_conn      (r2t_slot[r2t_retire].conn),
      .r2t_epoch     (r2t_epoch[r2t_retire]),
      .r2t_cccid     (r2t_slot[r2t_retire].cccid),
      .r2t_offset    (r2t_slot[r2t_retire].offset),
      .r2t_length    (r2t_slot[r2t_retire].length),
      .s3_r2t        (lane_s3_r2t[l]),
      .s3_overwrite  (lane_s3_overwrite[l]),
      .idle          (lane_idle[l]),
      .mem_ce        (mem_ce[l]),
      .mem_we        (mem_we[l]),
      .mem_addr      (mem_addr[l]),
      .mem_wdata     (mem_wdata[l]),
      .mem_rdata     (mem_rdata[l])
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
  a_hdr_hold: assert property (@(posedge clk) disable iff (rst) hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr));
  a_ready_after_walk: assert property (@(posedge clk) disable iff (rst) hdr_ready || r2t_ready |-> core_ready);
  a_core_ready_holds: assert property (@(posedge clk) disable iff (rst) core_ready |=> core_ready);
  a_sweep_single: assert property (@(posedge clk) disable iff (rst) sw_start |-> core_ready && !sweeping);
  a_queue_room: assert property (@(posedge clk) disable iff (rst) hdr_take |-> queue_count != 2'd2);
  a_r2t_order: assert property (@(posedge clk) disable iff (rst) r2t_done |-> r2t_full[r2t_retire] && r2t_sent[r2t_retire]);
  a_r2t_single: assert property (@(posedge clk) disable iff (rst) $onehot0(lane_s3_r2t));
  a_header_lane: assert property (@(posedge clk) disable iff (rst) lane_s3_header == (s3_valid && s3_stage.lane_op ? 4'd1 << s3_stage.lane : 4'd0));

endmodule
