// West input register, skid buffer and the insertion of commands into the stream.
module rxv_west_in
  import rxv_pkg::*;
  import rxv_conn_state_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              core_ready,

  // WEST PORT
  input  logic              tcp_valid,
  output logic              tcp_ready,
  input  logic [511:0]      tcp_data,
  input  logic [63:0]       tcp_keep,
  input  logic [7:0]        tcp_conn,
  input  logic              tcp_sos,
  input  logic              tcp_eos,

  // CONNECTION FLAGS
  input  logic [255:0]      conn_enable,
  input  logic [255:0]      conn_valid,
  input  logic [255:0][3:0] conn_epoch,

  // COMMANDS AND TEARDOWN
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_kind,
  input  logic [7:0]        cmd_conn,
  input  conn_cfg_t         cmd_cfg,
  input  logic              td_valid,
  output logic              td_ready,
  input  logic [7:0]        td_conn,

  // STATE READS, IN STREAM ORDER
  output logic              rq_push,
  output logic [7:0]        rq_conn,

  // ITEMS TO THE PIPELINE
  output logic              head_valid,
  output item_t             head,
  input  logic              head_take,

  // ORDER AGAINST R2TS
  input  logic [1:0]        r2t_count,      // R2Ts taken so far, modulo 4
  input  logic [1:0][1:0]   r2t_number,     // the count at the take of the R2T in each slot
  output logic [1:0]        r2t_held        // an item here came before that R2T
);

  // INSERTION SLOT
  logic       ins_q;
  logic       ins_td_q;
  logic       ins_item;
  logic       taken;
  item_kind_t ins_kind;
  logic [7:0] ins_conn;

  assign taken = tcp_valid && tcp_ready;
  assign ins_item = ins_q && (ins_td_q || (cmd_kind != CMD_DISABLE));
  assign ins_conn = ins_td_q ? td_conn : cmd_conn;
  assign td_ready = ins_q && ins_td_q;
  assign cmd_ready = ins_q && !ins_td_q;

  always_comb begin
    ins_kind = ITEM_CONFIGURE;
    if (ins_td_q) begin
      ins_kind = ITEM_TEARDOWN;
    end else if (cmd_kind == CMD_OPEN) begin
      ins_kind = ITEM_OPEN;
    end
  end

  // INPUT REGISTER
  logic         ir_valid;
  item_kind_t   ir_kind;
  logic [7:0]   ir_conn;
  logic         ir_sos;
  logic         ir_eos;
  logic         ir_was_valid;
  logic [1:0]   ir_r2ts;
  logic [63:0]  ir_keep;
  logic [511:0] ir_data;
  logic         ir_gclk;
  logic         req_was_valid;

  rxv_clock_gate u_ir_gate (
    .clk     (clk),
    .enable  (taken || ins_item),
    .scan_en (scan_en),
    .gclk    (ir_gclk)
  );

  always_ff @(posedge ir_gclk) begin
    if (ins_item) begin
      ir_keep <= '0;
      ir_data <= {478'h0, cmd_cfg};
    end else begin
      ir_keep <= tcp_keep;
      ir_data <= tcp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= taken || ins_item;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_item) begin
      ir_kind <= ins_kind;
      ir_conn <= ins_conn;
      ir_sos <= 1'b1;
      ir_eos <= 1'b1;
      ir_was_valid <= req_was_valid;
      ir_r2ts <= r2t_count;
    end else if (taken) begin
      ir_kind <= ITEM_BEAT;
      ir_conn <= tcp_conn;
      ir_sos <= tcp_sos;
      ir_eos <= tcp_eos;
      ir_was_valid <= 1'b0;
      ir_r2ts <= r2t_count;
    end
  end

  // KEPT LANES
  logic [5:0] keep_lo;
  logic [5:0] keep_hi;

  always_comb begin
    keep_lo = '0;
    keep_hi = '0;
    for (int k = 63; k >= 0; k--) begin
      if (ir_keep[k]) begin
        keep_lo = 6'(k);
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (ir_keep[k]) begin
        keep_hi = 6'(k);
      end
    end
  end

  // FLAGS AT THE SEGMENT START
  // A beat taken in the cycle of a command's handshake or later must see the
  // command's flags, which change one cycle after it, so they are read here.
  // A command item reads the epoch here too: a teardown has just advanced it,
  // so its own epoch is one less.
  logic       seg_open_q;
  logic [3:0] seg_epoch_q;
  logic       flag_open;
  item_t      ir_item;

  assign flag_open = conn_enable[ir_conn] && conn_valid[ir_conn];

  always_comb begin
    ir_item.kind = ir_kind;
    ir_item.conn = ir_conn;
    ir_item.sos = ir_sos;
    ir_item.eos = ir_eos;
    ir_item.open = 1'b1;
    ir_item.epoch = conn_epoch[ir_conn] - ((ir_kind == ITEM_TEARDOWN) ? 4'd1 : 4'd0);
    ir_item.was_valid = ir_was_valid;
    ir_item.none = (ir_keep == '0);
    ir_item.lo = keep_lo;
    ir_item.hi = keep_hi;
    ir_item.data = ir_data;
    ir_item.r2ts = ir_r2ts;
    if (ir_kind == ITEM_BEAT) begin
      ir_item.open = ir_sos ? flag_open : seg_open_q;
      ir_item.epoch = ir_sos ? conn_epoch[ir_conn] : seg_epoch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_open_q <= 1'b0;
      seg_epoch_q <= '0;
    end else if (ir_valid && (ir_kind == ITEM_BEAT)) begin
      seg_open_q <= ir_item.open;
      seg_epoch_q <= ir_item.epoch;
    end
  end

  // SKID BUFFER
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       load0;
  logic       load1;
  logic       gclk0;
  logic       gclk1;
  item_t      skid0;
  item_t      skid1;
  logic       take;

  assign head_valid = (skid_count != 2'd0) || ir_valid;
  assign head = (skid_count != 2'd0) ? skid0 : ir_item;
  assign take = head_take && head_valid;
  assign skid_count_next = skid_count + 2'(ir_valid) - 2'(take);

  assign load0 = ((skid_count == 2'd0) && !take && ir_valid)
              || ((skid_count == 2'd1) && take && ir_valid)
              || ((skid_count == 2'd2) && take);
  assign load1 = ((skid_count == 2'd1) && !take && ir_valid)
              || ((skid_count == 2'd2) && take && ir_valid);

  rxv_clock_gate u_skid0_gate (
    .clk     (clk),
    .enable  (load0),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  rxv_clock_gate u_skid1_gate (
    .clk     (clk),
    .enable  (load1),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    skid0 <= (skid_count == 2'd2) ? skid1 : ir_item;
  end

  always_ff @(posedge gclk1) begin
    skid1 <= ir_item;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_held
    assign r2t_held[s] = (ir_valid && (ir_r2ts == r2t_number[s]))
                      || ((skid_count != 2'd0) && (skid0.r2ts == r2t_number[s]))
                      || ((skid_count == 2'd2) && (skid1.r2ts == r2t_number[s]));
  end

  // READY
  // The beat taken now sits in the input register next cycle and must find a
  // skid entry if the pipeline stops then, so ready counts both.
  logic room;

  assign room = (3'(skid_count_next) + 3'(taken || ins_item)) <= 3'd1;

  // COMMAND INSERTION
  // A command goes in at a segment boundary of the stream, in a cycle the
  // port is held. The parse keeps one live state, so a command never splits
  // a segment.
  logic       req;
  logic [7:0] req_conn;
  logic       in_seg_q;
  logic       in_seg_next;
  logic [2:0] wait_q;
  logic       ins_next;
  logic [7:0] req_conn_q;
  logic       req_seen_q;

  assign req = core_ready && (td_valid || cmd_valid);
  assign req_conn = td_valid ? td_conn : cmd_conn;
  assign in_seg_next = taken ? !tcp_eos : in_seg_q;
  assign ins_next = req && req_seen_q && !ins_q && room && !in_seg_next
                 && ((wait_q == 3'd7) || !tcp_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_q <= 1'b0;
      ins_td_q <= 1'b0;
      in_seg_q <= 1'b0;
      wait_q <= '0;
      tcp_ready <= 1'b0;
    end else begin
      ins_q <= ins_next;
      ins_td_q <= ins_next && td_valid;
      in_seg_q <= in_seg_next;
      if (!req || ins_q) begin
        wait_q <= '0;
      end else if (wait_q != 3'd7) begin
        wait_q <= wait_q + 3'd1;
      end
      tcp_ready <= core_ready && room && !ins_next;
    end
  end

  // State-valid of the waiting request, read from its registered connection a
  // cycle ahead of its slot; a request is taken only once it is its own.
  always_ff @(posedge clk) begin
    req_conn_q <= req_conn;
    req_was_valid <= conn_valid[req_conn_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req && !ins_q && (req_conn == req_conn_q);
    end
  end

  // STATE READS
  assign rq_push = (taken && tcp_sos) || ins_item;
  assign rq_conn = taken ? tcp_conn : ins_conn;

  // CHECKS
  // Kept lanes are contiguous.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    taken && (tcp_keep != '0) |-> ((((tcp_keep | (tcp_keep - 64'd1)) + 64'd1) & tcp_keep) == '0));

  // The skid buffer never overflows.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((skid_count == 2'd2) && ir_valid && !take));

  // A command is taken only at a slot where no beat is taken.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ins_q |-> !taken);

endmodule
