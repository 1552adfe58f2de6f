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
  input  logic         queued_req,     // the header waiting at the head of the queue
  input  logic [7:0]   queued_addr,
  output logic         queued_grant,
  input  logic         r2t_req,        // every header ahead of it has passed S0
  input  logic         r2t_queued_req, // the same, as the queued header at S0 sees it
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

  // HEADER AT S1
  input  logic [7:0]   s1_conn,
  input  logic [3:0]   s1_epoch,
  input  logic [15:0]  s1_cid,
  input  logic [31:0]  s1_datao,
  input  logic [32:0]  s1_end,         // DATAO plus DATAL
  input  logic         s1_follows,     // DATAO equals the end of the header at S2
  input  logic         s1_checked,     // passed every check that needs no entry
  input  logic         s1_maxh2c_ok,

  // DECISION AT S2
  output logic         s2_header,
  output logic [3:0]   s2_reason,

  // R2T AT S1, RETIRED AT S2
  input  logic         r2t_live,       // R2TL is not 0
  input  logic [7:0]   r2t_conn,
  input  logic [3:0]   r2t_epoch,
  input  logic [15:0]  r2t_cccid,
  input  logic [31:0]  r2t_offset,
  input  logic [32:0]  r2t_limit,      // R2TO plus R2TL
  output logic         s2_r2t,
  output logic         s2_overwrite,

  output logic         idle,

  // MACRO PINS
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  localparam int WB_DEPTH = 4;

  // The entry keeps the expected offset and its limit (R2TO plus R2TL) without the wrap at 2^32,
  // so an admitted header moves the offset to its own end and no adder sits in the credit loop.
  // The remaining length is the limit less the offset, and the offset is compared modulo 2^32.
  typedef struct packed {
    logic        valid;
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [15:0] cccid;
    logic [32:0] expected;
    logic [32:0] limit;
  } credit_t;

  typedef struct packed {
    logic [7:0] addr;
    credit_t    entry;
  } wb_entry_t;

  // Room for DATAL, compared at S1 in bytes and joined at S2
  typedef struct packed {
    logic [3:1] below;     // byte of the header end below the limit's
    logic [3:1] equal;
    logic       low_byte;  // byte 0 of the header end at most the limit's
    logic       low_in;    // room if the low 32 bits are within the limit
    logic       low_out;   // room if they are not
  } room_t;

  // Entry checks, worked out at S1 for the operation that reaches S2 next
  typedef struct packed {
    logic  entry_valid;
    logic  conn_ok;
    logic  epoch_ok;
    logic  cccid_ok;
    logic  offset_ok;
    room_t room;
    logic  stale;          // valid, of the swept connection and an older epoch
  } checks_t;

  function automatic logic room_join(input room_t r);
    logic low_ok;
    low_ok = r.below[3] || r.equal[3] && (r.below[2] || r.equal[2] && (r.below[1] || r.equal[1] && r.low_byte));
    return low_ok ? r.low_in : r.low_out;
  endfunction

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
  op_t          s1_op;
  op_t          s2_op;
  logic [7:0]   s1_addr;
  logic [7:0]   s2_addr;
  logic         s1_same;       // same entry as the operation before it
  logic         last_valid;
  logic [7:0]   last_addr;
  credit_t      merged;
  checks_t      s2_checks;

  // WRITE-BACK QUEUE, NEWEST AT 0
  wb_entry_t [WB_DEPTH-1:0] wb;
  logic [2:0]   wb_count;
  logic [2:0]   wb_count_next;
  logic [WB_DEPTH-1:0] wb_live;
  wb_entry_t    wb_oldest;
  logic         push;
  logic         drain;

  // SWEEP STATE
  sweep_state_t sweep_state;
  logic [7:0]   sweep_addr;
  logic [2:0]   flush_left;
  logic [2:0]   sweep_owed;    // clears not yet paid for by a reserved write
  logic [2:0]   owed;          // the same, bounded by the queue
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
  logic         queued_same;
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

  assign held = wb_count + {2'd0, s1_valid} + {2'd0, s2_valid};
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
  assign queued_same = last_valid && queued_addr == last_addr;
  assign r2t_same = last_valid && r2t_addr == last_addr;
  assign sweep_same = last_valid && sweep_addr == last_addr;
  assign hdr_fit = hdr_same ? fits_other : fits_read;
  assign r2t_fit = r2t_same ? fits_other : fits_read;
  assign sweep_fit = sweep_same ? fits_other_sweep : fits_read_sweep;
  assign walk_ok = fits_other;

  // Priority
  // A reserved slot serves the sweep's reads and, while a clear is owed, its writes.
  // A waiting header or R2T that does not fit leaves the slot to a write-back, never to a sweep step.
  // An R2T asks only once the headers ahead of it have passed, so it goes before any header here.
  always_comb begin
    pick_header = 1'b0;
    pick_r2t = 1'b0;
    pick_sweep = 1'b0;
    pick_walk = 1'b0;
    if (reserved) begin
      pick_sweep = owed == 3'd0 && sweep_fit;
    end else if (r2t_req) begin
      pick_r2t = r2t_fit;
    end else if (hdr_req) begin
      pick_header = hdr_fit;
    end else if (stepping) begin
      pick_sweep = sweep_fit;
    end else if (walk_go) begin
      pick_walk = 1'b1;
    end
  end

  assign hdr_grant = pick_header;
  assign r2t_grant = pick_r2t;
  assign issue = pick_header || pick_r2t || pick_sweep || pick_walk;

  // The grant the queued header gets, from registers alone, for the ready path.
  assign queued_grant = !reserved && !r2t_queued_req && queued_req && (queued_same ? fits_other : fits_read);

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
  // The select drives the pins, so an operation reads the macro in its own S0 cycle. Every input of
  // the select is a register, and the ingress header queue serves as the header's address register.
  always_comb begin
    wb_oldest = wb[0];
    for (int k = 1; k < WB_DEPTH; k++) begin
      if (wb_count == 3'(k + 1)) begin
        wb_oldest = wb[k];
      end
    end
  end

  assign mem_ce = op_read || drain;
  assign mem_we = drain;
  assign mem_addr = op_read ? op_addr : wb_oldest.addr;
  assign mem_wdata = {33'd0, wb_oldest.entry};

  // PIPELINE STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      last_valid <= last_valid || issue;
    end
    s1_op <= op;
    s1_addr <= op_addr;
    s1_same <= op_same;
    s2_op <= s1_op;
    s2_addr <= s1_addr;
    if (issue) begin
      last_addr <= op_addr;
    end
  end

  // S1 LOOKUP
  // The read saw the macro after every write that left the queue, and a write leaves only in a
  // cycle without a read, so the queue as it stands at S1 holds every newer copy. Its addresses are
  // searched at S0 for each address that can issue, as the queue will stand at S1 after a push, and
  // the search of the operation that issues is registered, so the merge at S1 waits for no compare.
  function automatic logic [WB_DEPTH-1:0] lookup(input logic [7:0] addr);
    logic [WB_DEPTH-1:0] hit;
    hit[0] = push ? s2_addr == addr : wb[0].addr == addr;
    for (int k = 1; k < WB_DEPTH; k++) begin
      hit[k] = push ? wb[k-1].addr == addr : wb[k].addr == addr;
    end
    return hit;
  endfunction

  logic [WB_DEPTH-1:0] lookup_next;
  logic [WB_DEPTH-1:0] wb_hit;

  always_comb begin
    lookup_next = lookup(sweep_addr);
    if (pick_header) begin
      lookup_next = lookup(hdr_addr);
    end else if (pick_r2t) begin
      lookup_next = lookup(r2t_addr);
    end
  end

  always_ff @(posedge clk) begin
    wb_hit <= lookup_next;
  end

  for (genvar k = 0; k < WB_DEPTH; k++) begin : gen_queue_live
    assign wb_live[k] = wb_count > 3'(k);

    a_lookup_queue: assert property (@(posedge clk) disable iff (rst !== 1'b0) s1_valid && s1_op != OP_WALK && wb_live[k] |-> wb_hit[k] == (wb[k].addr == s1_addr));
  end

  // S1 MERGE
  always_comb begin
    merged = mem_rdata[94:0];
    for (int k = WB_DEPTH - 1; k >= 0; k--) begin
      if (wb_live[k] && wb_hit[k]) begin
        merged = wb[k].entry;
      end
    end
  end

  // S2 HEADER
  // Each lane keeps its own copy, since these feed the credit loop and the lanes sit apart.
  logic [32:0] s2_end;
  logic        s2_checked;
  logic        s2_maxh2c_ok;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_op == OP_HEADER) begin
      s2_end <= s1_end;
      s2_checked <= s1_checked;
      s2_maxh2c_ok <= s1_maxh2c_ok;
    end
  end

  // S2 UPDATE
  // The entry register holds the entry as the operation at S2 leaves it before a header update:
  // the new entry of an R2T, a swept entry already cleared, a blank one for a walk step. With no
  // operation at S2 it holds the last result, so it also serves as the forwarding register.
  credit_t     entry;
  credit_t     result;
  logic [32:0] moved;          // the expected offset after the header at S2
  logic        moved_live;     // credit is left after it
  logic        tag_ok;
  logic        room_ok;
  logic        admit;
  logic        update;
  logic        changed;

  assign moved = {entry.expected[32] | s2_end[32], s2_end[31:0]};
  assign moved_live = moved != entry.limit;

  assign tag_ok = s2_checks.entry_valid && s2_checks.conn_ok;
  assign room_ok = room_join(s2_checks.room) && s2_maxh2c_ok;
  assign admit = s2_checked && tag_ok && s2_checks.epoch_ok && s2_checks.cccid_ok && s2_checks.offset_ok && room_ok;
  assign update = s2_valid && s2_op == OP_HEADER && admit;

  always_comb begin
    if (!tag_ok) begin
      s2_reason = RSN_TAG;
    end else if (!s2_checks.epoch_ok) begin
      s2_reason = RSN_EPOCH;
    end else if (!s2_checks.cccid_ok) begin
      s2_reason = RSN_CCCID;
    end else if (!s2_checks.offset_ok) begin
      s2_reason = RSN_OFFSET;
    end else if (!room_ok) begin
      s2_reason = RSN_LENGTH;
    end else begin
      s2_reason = RSN_PASS;
    end
  end

  always_comb begin
    result = entry;
    if (update) begin
      result.valid = moved_live;
      result.expected = moved;
    end
  end

  always_comb begin
    case (s2_op)
      OP_HEADER: changed = admit;
      OP_SWEEP: changed = s2_checks.stale;
      default: changed = 1'b1;
    endcase
  end

  assign s2_header = s2_valid && s2_op == OP_HEADER;
  assign s2_r2t = s2_valid && s2_op == OP_R2T;
  assign s2_overwrite = s2_r2t && s2_checks.entry_valid;
  assign push = s2_valid && changed;

  // S1 CHECKS
  // The operation at S1 sees the result of the one at S2 when both are on one entry, else the read.
  // Both outcomes of the header at S2 are compared here from registers, and its update picks one,
  // so the one-cycle credit loop is the update select alone.
  checks_t     read_checks;
  checks_t     kept_checks;    // against the entry register, the header at S2 not admitted
  checks_t     moved_checks;   // the same, the header at S2 admitted
  checks_t     checks;
  credit_t     found;          // the entry as the operation at S1 finds it
  credit_t     entry_next;
  logic        from_read;

  // Room for DATAL: the offset plus DATAL within the limit, the offset being equal to DATAO here.
  // An offset at or above 2^32 adds 2^32 to the end of the header.
  function automatic room_t room(input logic [32:0] header_end, input logic [32:0] bound, input logic high);
    room_t r;
    for (int b = 1; b < 4; b++) begin
      r.below[b] = header_end[8*b +: 8] < bound[8*b +: 8];
      r.equal[b] = header_end[8*b +: 8] == bound[8*b +: 8];
    end
    r.low_byte = header_end[7:0] <= bound[7:0];
    if (high) begin
      r.low_in = bound[32] && !header_end[32];
      r.low_out = 1'b0;
    end else if (header_end[32]) begin
      r.low_in = bound[32];
      r.low_out = 1'b0;
    end else begin
      r.low_in = 1'b1;
      r.low_out = bound[32];
    end
    return r;
  endfunction

  function automatic logic stale(input logic valid, input logic [7:0] conn, input logic [3:0] epoch);
    return valid && conn == sweep_conn && epoch != sweep_epoch;
  endfunction

  always_comb begin
    read_checks.entry_valid = merged.valid;
    read_checks.conn_ok = merged.conn == s1_conn;
    read_checks.epoch_ok = merged.epoch == s1_epoch;
    read_checks.cccid_ok = merged.cccid == s1_cid;
    read_checks.offset_ok = merged.expected[31:0] == s1_datao;
    read_checks.room = room(s1_end, merged.limit, merged.expected[32]);
    read_checks.stale = stale(merged.valid, merged.conn, merged.epoch);

    kept_checks.entry_valid = entry.valid;
    kept_checks.conn_ok = entry.conn == s1_conn;
    kept_checks.epoch_ok = entry.epoch == s1_epoch;
    kept_checks.cccid_ok = entry.cccid == s1_cid;
    kept_checks.offset_ok = entry.expected[31:0] == s1_datao;
    kept_checks.room = room(s1_end, entry.limit, entry.expected[32]);
    kept_checks.stale = stale(entry.valid, entry.conn, entry.epoch);

    moved_checks = kept_checks;
    moved_checks.entry_valid = moved_live;
    moved_checks.offset_ok = s1_follows;
    moved_checks.room = room(s1_end, entry.limit, moved[32]);
    moved_checks.stale = stale(moved_live, entry.conn, entry.epoch);
  end

  assign from_read = s1_valid && !s1_same;
  assign found = from_read ? merged : result;

  always_comb begin
    if (from_read) begin
      checks = read_checks;
    end else if (update) begin
      checks = moved_checks;
    end else begin
      checks = kept_checks;
    end
  end

  always_comb begin
    entry_next = found;
    if (s1_valid) begin
      case (s1_op)
        OP_R2T: begin
          entry_next.valid = r2t_live;
          entry_next.conn = r2t_conn;
          entry_next.epoch = r2t_epoch;
          entry_next.cccid = r2t_cccid;
          entry_next.expected = {1'b0, r2t_offset};
          entry_next.limit = r2t_limit;
        end
        OP_SWEEP: begin
          entry_next.valid = found.valid && !checks.stale;
        end
        OP_WALK: begin
          entry_next = '0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    s2_checks <= checks;
  end

  logic entry_clk;

  rxv_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (s1_valid || s2_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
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
    wb[0] <= '{addr: s2_addr, entry: result};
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
  // In a reserved slot only a sweep step can issue, so its write-back is known without the header.
  // The owed count is bounded by the queue before this cycle's drain and again where it is used,
  // which gives the bound after the drain without waiting for it.
  logic [2:0] owed_next;
  logic [2:0] flush_count;
  logic       reserved_drain;
  logic       flush_late;      // a drain in the cycle the flush count was taken

  assign owed = sweep_owed > wb_count ? wb_count : sweep_owed;
  assign reserved_drain = reserved && drainable && !(pick_sweep && !sweep_same);

  always_comb begin
    owed_next = owed;
    if (push && s2_op == OP_SWEEP) begin
      owed_next = owed_next + 3'd1;
    end
    if (reserved_drain && owed_next != 3'd0) begin
      owed_next = owed_next - 3'd1;
    end
    if (owed_next > wb_count + {2'd0, push}) begin
      owed_next = wb_count + {2'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !stepping) begin
      sweep_owed <= 3'd0;
    end else begin
      sweep_owed <= owed_next;
    end
  end

  assign flush_count = flush_left - {2'd0, flush_late};

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SW_IDLE;
      sweep_addr <= 8'd0;
      flush_left <= 3'd0;
      flush_late <= 1'b0;
    end else begin
      flush_late <= 1'b0;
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
          if (s2_valid && s2_op == OP_SWEEP && s2_addr == 8'hFF) begin
            sweep_state <= SW_FLUSH;
            flush_left <= wb_count + {2'd0, push};
            flush_late <= drain;
          end
        end
        default: begin
          if (flush_count == 3'd0) begin
            sweep_state <= SW_IDLE;
          end else if (drain) begin
            flush_left <= flush_count - 3'd1;
          end else begin
            flush_left <= flush_count;
          end
        end
      endcase
    end
  end

  assign sweep_busy = sweep_state != SW_IDLE;
  assign idle = !s1_valid && !s2_valid && !drainable;

  // ASSERTIONS
  a_wb_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) held <= 3'(WB_DEPTH));
  a_wb_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push && !drain |-> wb_count < 3'(WB_DEPTH));
  a_padding: assert property (@(posedge clk) disable iff (rst !== 1'b0) s1_valid && !s1_same && s1_op != OP_WALK |-> mem_rdata[127:95] == '0);
  a_sweep_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) sweep_start |-> sweep_state == SW_IDLE);
  a_one_pick: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({pick_header, pick_r2t, pick_sweep, pick_walk}));
  a_reserved_drain: assert property (@(posedge clk) disable iff (rst !== 1'b0) reserved |-> reserved_drain == drain);
  a_queued_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) queued_req && queued_addr == hdr_addr && hdr_req && r2t_queued_req == r2t_req |-> queued_grant == hdr_grant);
  a_header_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0) s2_valid && s2_op == OP_HEADER |-> s2_checks.entry_valid == entry.valid);
  a_sweep_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0) s2_valid && s2_op == OP_SWEEP |->
    entry.valid == (s2_checks.entry_valid && !s2_checks.stale) && (!s2_checks.stale || entry.conn == sweep_conn));
  a_walk_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0) s2_valid && s2_op == OP_WALK |-> entry == '0);

endmodule
