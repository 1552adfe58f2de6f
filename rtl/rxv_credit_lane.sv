// One credit macro with its operation pipeline, forwarding register and write-back queue.
module rxv_credit_lane
  import rxv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // S0 REQUESTS
  input  logic         hdr_req,
  input  logic [7:0]   hdr_addr,
  output logic         hdr_grant,
  input  logic         r2t_req,
  input  logic         r2t_older,      // taken before the offered header completed
  input  logic [7:0]   r2t_addr,
  output logic         r2t_grant,
  input  logic         walk_go,
  input  logic [7:0]   walk_addr,
  output logic         walk_ok,

  // SWEEP
  input  logic         sweep_start,
  input  logic         sweep_slot,     // reserved slot while stepping
  input  logic [7:0]   sweep_conn,
  input  logic [3:0]   sweep_epoch,
  output logic         sweep_busy,

  // HEADER AT S3
  input  logic [7:0]   hdr_conn,
  input  logic [3:0]   hdr_epoch,
  input  logic [15:0]  hdr_cid,
  input  logic [31:0]  hdr_datao,
  input  logic [17:0]  hdr_datal,
  input  logic         hdr_checked,    // passed every check that needs no entry
  input  logic         hdr_maxh2c_ok,
  output logic         s3_header,
  output logic [3:0]   s3_reason,

  // R2T AT S3
  input  logic [7:0]   r2t_conn,
  input  logic [3:0]   r2t_epoch,
  input  logic [15:0]  r2t_cccid,
  input  logic [31:0]  r2t_offset,
  input  logic [31:0]  r2t_length,
  output logic         s3_r2t,
  output logic         s3_overwrite,

  output logic         idle,

  // MACRO PINS
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  localparam int WB_DEPTH = 4;

  typedef struct packed {
    logic        valid;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cccid;
    logic [31:0] expected;
    logic [31:0] remaining;
  } credit_t;

  typedef struct packed {
    logic [7:0] addr;
    credit_t    entry;
  } wb_entry_t;

  typedef enum logic [1:0] {
    OP_HEADER,
    OP_R2T,
    OP_SWEEP,
    OP_WALK
  } op_t;

  typedef enum logic [1:0] {
    SW_IDLE,
    SW_STEP,
    SW_TAIL,
    SW_FLUSH
  } sweep_state_t;

  // PIPELINE REGISTERS
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  op_t          s1_op;
  op_t          s2_op;
  op_t          s3_op;
  logic [7:0]   s1_addr;
  logic [7:0]   s2_addr;
  logic [7:0]   s3_addr;
  logic         s1_same;       // same entry as the operation before it
  logic         s2_same;
  logic         s3_same;
  logic         last_valid;
  logic [7:0]   last_addr;
  credit_t      merged;
  credit_t      s3_merged;
  credit_t      forward;

  // WRITE-BACK QUEUE, NEWEST AT 0
  wb_entry_t [WB_DEPTH-1:0] wb;
  logic [2:0]   wb_count;
  logic [2:0]   wb_count_next;
  logic [WB_DEPTH-1:0] wb_live;
  wb_entry_t    wb_oldest;
  logic         push;
  logic         drain;

  // LAST WRITE AT THE MACRO
  credit_t      write_entry;
  logic [7:0]   write_addr;
  logic         write_valid;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;

  // SWEEP STATE
  sweep_state_t sweep_state;
  logic [7:0]   sweep_addr;
  logic [2:0]   flush_left;
  logic [2:0]   sweep_owed;    // clears not yet paid for by a reserved write
  logic         stepping;
  logic         reserved;

  // S0 SELECT
  logic [2:0]   held;          // queued plus in flight
  logic [2:0]   limit;
  logic         drainable;
  logic         fits_read;
  logic         fits_other;
  logic         fits_read_sweep;
  logic         fits_other_sweep;
  logic         hdr_same;
  logic         r2t_same;
  logic         sweep_same;
  logic         hdr_fit;
  logic         r2t_fit;
  logic         sweep_fit;
  logic         pick_header;
  logic         pick_r2t;
  logic         pick_sweep;
  logic         pick_walk;
  logic         issue;
  op_t          op;
  logic [7:0]   op_addr;
  logic         op_same;
  logic         op_read;

  assign held = wb_count + {2'd0, s1_valid} + {2'd0, s2_valid} + {2'd0, s3_valid};
  assign stepping = sweep_state == SW_STEP;
  assign reserved = stepping && sweep_slot;
  assign limit = stepping ? 3'(WB_DEPTH - 1) : 3'(WB_DEPTH);
  assign drainable = wb_count != 3'd0;

  // An operation without a read leaves its slot to a write-back, so it may take the last place.
  // While the sweep steps, other operations leave one place free for it.
  assign fits_read = held < limit;
  assign fits_other = drainable ? held <= limit : held < limit;
  assign fits_read_sweep = held < 3'(WB_DEPTH);
  assign fits_other_sweep = drainable ? held <= 3'(WB_DEPTH) : held < 3'(WB_DEPTH);

  assign hdr_same = last_valid && hdr_addr == last_addr;
  assign r2t_same = last_valid && r2t_addr == last_addr;
  assign sweep_same = last_valid && sweep_addr == last_addr;
  assign hdr_fit = hdr_same ? fits_other : fits_read;
  assign r2t_fit = r2t_same ? fits_other : fits_read;
  assign sweep_fit = sweep_same ? fits_other_sweep : fits_read_sweep;
  assign walk_ok = fits_other;

  // Priority
  // A reserved slot serves the sweep's reads and, while a clear is owed, its writes.
  // A waiting header or R2T that does not fit leaves the slot to a write-back, never to a sweep step.
  always_comb begin
    pick_header = 1'b0;
    pick_r2t = 1'b0;
    pick_sweep = 1'b0;
    pick_walk = 1'b0;
    if (reserved) begin
      pick_sweep = sweep_owed == 3'd0 && sweep_fit;
    end else if (r2t_req && r2t_older) begin
      pick_r2t = r2t_fit;
    end else if (hdr_req) begin
      pick_header = hdr_fit;
    end else if (stepping) begin
      pick_sweep = sweep_fit;
    end else if (r2t_req) begin
      pick_r2t = r2t_fit;
    end else if (walk_go) begin
      pick_walk = 1'b1;
    end
  end

  assign hdr_grant = pick_header;
  assign r2t_grant = pick_r2t;
  assign issue = pick_header || pick_r2t || pick_sweep || pick_walk;

  always_comb begin
    op = OP_WALK;
    op_addr = walk_addr;
    op_same = 1'b0;
    if (pick_header) begin
      op = OP_HEADER;
      op_addr = hdr_addr;
      op_same = hdr_same;
    end else if (pick_r2t) begin
      op = OP_R2T;
      op_addr = r2t_addr;
      op_same = r2t_same;
    end else if (pick_sweep) begin
      op = OP_SWEEP;
      op_addr = sweep_addr;
      op_same = sweep_same;
    end
  end

  // A walk step writes a blank entry and needs no read.
  assign op_read = issue && !op_same && !pick_walk;
  assign drain = drainable && !op_read;

  // MACRO INPUTS
  always_comb begin
    wb_oldest = wb[0];
    for (int k = 1; k < WB_DEPTH; k++) begin
      if (wb_count == 3'(k + 1)) begin
        wb_oldest = wb[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      ce_q <= op_read || drain;
      we_q <= drain;
      write_valid <= write_valid || drain;
    end
    addr_q <= op_read ? op_addr : wb_oldest.addr;
  end

  logic write_clk;

  rxv_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (drain),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= wb_oldest.entry;
    write_addr <= wb_oldest.addr;
  end

  assign mem_ce = ce_q;
  assign mem_we = we_q;
  assign mem_addr = addr_q;
  assign mem_wdata = {35'd0, write_entry};

  // PIPELINE STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      last_valid <= last_valid || issue;
    end
    s1_op <= op;
    s1_addr <= op_addr;
    s1_same <= op_same;
    s2_op <= s1_op;
    s2_addr <= s1_addr;
    s2_same <= s1_same;
    s3_op <= s2_op;
    s3_addr <= s2_addr;
    s3_same <= s2_same;
    if (issue) begin
      last_addr <= op_addr;
    end
  end

  // S2 MERGE
  // The read saw the macro before the write now at its pins, so that write and the queue override it.
  for (genvar k = 0; k < WB_DEPTH; k++) begin : gen_live
    assign wb_live[k] = wb_count > 3'(k);
  end

  always_comb begin
    merged = mem_rdata[92:0];
    if (write_valid && write_addr == s2_addr) begin
      merged = write_entry;
    end
    for (int k = WB_DEPTH - 1; k >= 0; k--) begin
      if (wb_live[k] && wb[k].addr == s2_addr) begin
        merged = wb[k].entry;
      end
    end
  end

  logic merge_clk;

  rxv_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (s2_valid && !s2_same),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    s3_merged <= merged;
  end

  // S3 COMPARE AND UPDATE
  credit_t     view;
  credit_t     result;
  logic        changed;
  logic        tag_ok;
  logic        epoch_ok;
  logic        cccid_ok;
  logic        offset_ok;
  logic        room_ok;
  logic        admit;
  logic        stale;
  logic [31:0] datal;

  // The credit update is a one-cycle loop through the forwarding register.
  assign view = s3_same ? forward : s3_merged;
  assign datal = {14'd0, hdr_datal};

  assign tag_ok = view.valid && view.conn == hdr_conn;
  assign epoch_ok = view.epoch == hdr_epoch;
  assign cccid_ok = view.cccid == hdr_cid;
  assign offset_ok = view.expected == hdr_datao;
  assign room_ok = datal <= view.remaining && hdr_maxh2c_ok;
  assign admit = hdr_checked && tag_ok && epoch_ok && cccid_ok && offset_ok && room_ok;
  assign stale = view.valid && view.conn == sweep_conn && view.epoch != sweep_epoch;

  always_comb begin
    if (!tag_ok) begin
      s3_reason = RSN_TAG;
    end else if (!epoch_ok) begin
      s3_reason = RSN_EPOCH;
    end else if (!cccid_ok) begin
      s3_reason = RSN_CCCID;
    end else if (!offset_ok) begin
      s3_reason = RSN_OFFSET;
    end else if (!room_ok) begin
      s3_reason = RSN_LENGTH;
    end else begin
      s3_reason = RSN_PASS;
    end
  end

  always_comb begin
    result = view;
    changed = 1'b0;
    case (s3_op)
      OP_HEADER: begin
        if (admit) begin
          result.valid = datal != view.remaining;
          result.expected = view.expected + datal;
          result.remaining = view.remaining - datal;
          changed = 1'b1;
        end
      end
      OP_R2T: begin
        result.valid = r2t_length != 32'd0;
        result.conn = r2t_conn;
        result.epoch = r2t_epoch;
        result.cccid = r2t_cccid;
        result.expected = r2t_offset;
        result.remaining = r2t_length;
        changed = 1'b1;
      end
      OP_SWEEP: begin
        if (stale) begin
          result.valid = 1'b0;
          changed = 1'b1;
        end
      end
      default: begin
        result = '0;
        changed = 1'b1;
      end
    endcase
  end

  assign s3_header = s3_valid && s3_op == OP_HEADER;
  assign s3_r2t = s3_valid && s3_op == OP_R2T;
  assign s3_overwrite = s3_r2t && view.valid;
  assign push = s3_valid && changed;

  logic forward_clk;

  rxv_clock_gate u_forward_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward <= result;
  end

  // WRITE-BACK QUEUE
  logic wb_clk;

  rxv_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb[0] <= '{addr: s3_addr, entry: result};
    for (int k = 1; k < WB_DEPTH; k++) begin
      wb[k] <= wb[k-1];
    end
  end

  assign wb_count_next = wb_count + {2'd0, push} - {2'd0, drain};

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_count <= 3'd0;
    end else begin
      wb_count <= wb_count_next;
    end
  end

  // SWEEP STEPS AND FLUSH
  logic [2:0] owed_next;

  always_comb begin
    owed_next = sweep_owed;
    if (push && s3_op == OP_SWEEP) begin
      owed_next = owed_next + 3'd1;
    end
    if (reserved && drain && owed_next != 3'd0) begin
      owed_next = owed_next - 3'd1;
    end
    if (owed_next > wb_count_next) begin
      owed_next = wb_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !stepping) begin
      sweep_owed <= 3'd0;
    end else begin
      sweep_owed <= owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SW_IDLE;
      sweep_addr <= 8'd0;
      flush_left <= 3'd0;
    end else begin
      case (sweep_state)
        SW_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SW_STEP;
            sweep_addr <= 8'd0;
          end
        end
        SW_STEP: begin
          if (pick_sweep) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'hFF) begin
              sweep_state <= SW_TAIL;
            end
          end
        end
        SW_TAIL: begin
          if (s3_valid && s3_op == OP_SWEEP && s3_addr == 8'hFF) begin
            sweep_state <= SW_FLUSH;
            flush_left <= wb_count_next;
          end
        end
        default: begin
          if (flush_left == 3'd0) begin
            sweep_state <= SW_IDLE;
          end else if (drain) begin
            flush_left <= flush_left - 3'd1;
          end
        end
      endcase
    end
  end

  assign sweep_busy = sweep_state != SW_IDLE;
  assign idle = !s1_valid && !s2_valid && !s3_valid && !drainable;

  // ASSERTIONS
  a_wb_room: assert property (@(posedge clk) disable iff (rst) held <= 3'(WB_DEPTH));
  a_wb_overflow: assert property (@(posedge clk) disable iff (rst) push && !drain |-> wb_count < 3'(WB_DEPTH));
  a_padding: assert property (@(posedge clk) disable iff (rst) s2_valid && !s2_same && s2_op != OP_WALK |-> mem_rdata[127:93] == '0);
  a_sweep_start: assert property (@(posedge clk) disable iff (rst) sweep_start |-> sweep_state == SW_IDLE);
  a_one_pick: assert property (@(posedge clk) disable iff (rst) $onehot0({pick_header, pick_r2t, pick_sweep, pick_walk}));

endmodule
