// Connection-state macros with their read queue, read results and write-back queue.
module rxv_conn_store
  import rxv_conn_state_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // READS, IN STREAM ORDER
  input  logic             rq_push,
  input  logic [7:0]       rq_conn,

  // READ RESULTS
  input  logic             res_pop,
  output logic             res_avail,      // the next result is held, or arrives this cycle
  output conn_state_t      res_state,

  // WRITE-BACKS
  input  logic             wb_push,
  input  logic [7:0]       wb_push_conn,
  input  conn_state_t      wb_push_state,
  input  logic             wb_push_td,
  output logic [1:0]       wb_count,
  output logic             wb_writing,     // entry 0 lands this cycle
  output logic [1:0][7:0]  wb_conn,
  output conn_state_t [1:0] wb_state,
  output logic             td_landed
);

  localparam int RQ_DEPTH = 6;

  // SLOTS
  // Reads go in odd cycles and writes in even ones, so the single port never
  // sees both.
  logic phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  logic read_next;
  logic write_next;
  logic slot_free;

  // READ QUEUE
  // A request that finds the queue empty in a read slot goes straight to the
  // macro. The request arrives late in the cycle from the west port, so the
  // connection is written into the first free entry whether or not there is
  // one, and only the count waits for the request.
  logic [RQ_DEPTH-1:0][7:0] rq;
  logic [2:0]               rq_count;
  logic                     rq_pop;
  logic                     rq_store;
  logic [2:0]               rq_pos;
  logic                     read_slot;

  assign read_slot = !phase_q && slot_free;
  assign rq_pop = read_slot && (rq_count != '0);
  assign rq_store = rq_push && !(read_slot && (rq_count == '0));
  assign rq_pos = rq_count - 3'(rq_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_count <= '0;
    end else if (rq_store) begin
      rq_count <= rq_pos + 3'd1;
    end else begin
      rq_count <= rq_pos;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RQ_DEPTH; k++) begin
      if (rq_pos == 3'(k)) begin
        rq[k] <= rq_conn;
      end else if (rq_pop && (k < RQ_DEPTH - 1)) begin
        rq[k] <= rq[k + 1];
      end
    end
  end

  // READ RESULT SLOTS
  logic [1:0]              res_full;
  logic [1:0]              res_reading;
  conn_state_t [1:0]       res_data;
  logic                    res_wptr;
  logic                    res_rptr;

  assign slot_free = !res_full[res_wptr] && !res_reading[res_wptr];

  // MACRO CONTROLS
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        rd_q;
  logic        rd_slot_q;
  logic [7:0]  rd_conn_q;

  assign read_next = read_slot && ((rq_count != '0) || rq_push);
  assign write_next = phase_q && ((wb_count - 2'(we_q)) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      rd_q <= 1'b0;
    end else begin
      ce_q <= read_next || write_next;
      we_q <= write_next;
      rd_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      addr_q <= (rq_count != '0) ? rq[0] : rq_conn;
    end else if (write_next) begin
      addr_q <= we_q ? wb_conn[1] : wb_conn[0];
    end
    if (ce_q && !we_q) begin
      rd_conn_q <= addr_q;
      rd_slot_q <= !res_wptr;
    end
  end

  // MACROS
  logic [255:0] wdata;
  // The top bits of the word past the state are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wdata = {(256 - STATE_BITS)'(0), wb_state[0]};

  rxv_sram_256x128 u_conn_state0 (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata[127:0]),
    .rdata (rdata[127:0])
  );

  rxv_sram_256x128 u_conn_state1 (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata[255:128]),
    .rdata (rdata[255:128])
  );

  // RESULT CAPTURE AND PATCH
  // A result read before a write-back of the same connection landed is
  // replaced by the written state.
  logic [1:0] res_load;
  logic [1:0] capture;
  logic [1:0] patch;

  for (genvar k = 0; k < 2; k++) begin : g_res
    logic        gclk;
    logic [7:0]  conn_q;
    conn_state_t data_q;

    assign capture[k] = rd_q && (rd_slot_q == 1'(k));
    assign patch[k] = we_q && res_full[k] && (conn_q == wb_conn[0]);
    assign res_load[k] = capture[k] || patch[k];
    assign res_data[k] = data_q;

    rxv_clock_gate u_res_gate (
      .clk     (clk),
      .enable  (res_load[k]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (capture[k]) begin
        conn_q <= rd_conn_q;
        if (we_q && (rd_conn_q == wb_conn[0])) begin
          data_q <= wb_state[0];
        end else begin
          data_q <= conn_state_t'(rdata[STATE_BITS-1:0]);
        end
      end else begin
        data_q <= wb_state[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_full <= '0;
      res_reading <= '0;
      res_wptr <= 1'b0;
      res_rptr <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (res_pop && (res_rptr == 1'(k))) begin
          res_full[k] <= 1'b0;
        end else if (capture[k]) begin
          res_full[k] <= 1'b1;
        end
        if (read_next && (res_wptr == 1'(k))) begin
          res_reading[k] <= 1'b1;
        end else if (capture[k]) begin
          res_reading[k] <= 1'b0;
        end
      end
      if (read_next) begin
        res_wptr <= !res_wptr;
      end
      if (res_pop) begin
        res_rptr <= !res_rptr;
      end
    end
  end

  // A result can be taken in the cycle it arrives.
  assign res_avail = res_full[res_rptr] || (rd_q && (rd_slot_q == res_rptr));
  assign res_state = res_full[res_rptr] ? res_data[res_rptr] : conn_state_t'(rdata[STATE_BITS-1:0]);

  // WRITE-BACK QUEUE
  // A free entry loads the pushed state in every cycle, so its enable does
  // not wait for the push; the count says which entries hold a write.
  logic [1:0] wb_pos;
  logic [1:0] wb_td;
  logic       wb_load0;
  logic       wb_load1;
  logic       wb_gclk0;
  logic       wb_gclk1;

  assign wb_writing = we_q;
  assign wb_pos = wb_count - 2'(we_q);
  assign wb_load0 = (we_q && (wb_count == 2'd2)) || (wb_pos == 2'd0);
  assign wb_load1 = (wb_pos == 2'd1);
  assign td_landed = we_q && wb_td[0];

  rxv_clock_gate u_wb0_gate (
    .clk     (clk),
    .enable  (wb_load0),
    .scan_en (scan_en),
    .gclk    (wb_gclk0)
  );

  rxv_clock_gate u_wb1_gate (
    .clk     (clk),
    .enable  (wb_load1),
    .scan_en (scan_en),
    .gclk    (wb_gclk1)
  );

  logic [7:0]  wb_conn0;
  logic [7:0]  wb_conn1;
  conn_state_t wb_state0;
  conn_state_t wb_state1;

  always_ff @(posedge wb_gclk0) begin
    if (we_q && (wb_count == 2'd2)) begin
      wb_conn0 <= wb_conn1;
      wb_state0 <= wb_state1;
    end else begin
      wb_conn0 <= wb_push_conn;
      wb_state0 <= wb_push_state;
    end
  end

  always_ff @(posedge wb_gclk1) begin
    wb_conn1 <= wb_push_conn;
    wb_state1 <= wb_push_state;
  end

  assign wb_conn = {wb_conn1, wb_conn0};
  assign wb_state = {wb_state1, wb_state0};

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_count <= '0;
      wb_td <= '0;
    end else begin
      wb_count <= wb_pos + 2'(wb_push);
      if (we_q && (wb_count == 2'd2)) begin
        wb_td[0] <= wb_td[1];
      end else if (wb_push && (wb_pos == 2'd0)) begin
        wb_td[0] <= wb_push_td;
      end
      if (wb_push && (wb_pos == 2'd1)) begin
        wb_td[1] <= wb_push_td;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rq_store && (rq_pos == 3'(RQ_DEPTH))));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(wb_push && (wb_pos == 2'd2)));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    res_pop |-> res_avail);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    we_q |-> ce_q && !phase_q);

endmodule
