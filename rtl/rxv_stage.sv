// Staging banks, page allocator and the release datapath.
module rxv_stage
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              core_ready,

  // WRITES FROM INGRESS
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [511:0]      wr_data,
  input  wr_target_t [1:0]  wr_target,
  output logic [5:0]        wr_seq_after,
  output logic [5:0]        wr_seq_done,

  // PAGES
  output logic [3:0]        pg_avail,
  output logic [3:0][7:0]   pg_page,
  input  logic [1:0]        pg_take,
  input  logic [1:0]        pg_link_valid,
  input  logic [1:0][7:0]   pg_link_from,

  // RELEASE REQUESTS FROM THE TRACKER
  input  logic              rls_valid,
  output logic              rls_ready,
  input  logic [1:0]        rls_mode,
  input  logic [3:0]        rls_reason,
  input  cpl_rec_t          rls_pdu,
  output logic              rls_done,
  input  logic [255:0][3:0] conn_epoch,
  input  logic              td_flag,
  input  logic [7:0]        td_flag_conn,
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

  // SLOT PHASE
  logic write_slot;

  always_ff @(posedge clk) begin
    if (rst)
      write_slot <= 1'b0;
    else
      write_slot <= ~write_slot;
  end

  // WRITES
  logic [3:0]        write_hold;
  logic [3:0][7:0]   write_page;
  logic [3:0][511:0] write_data;

  rxv_stage_write u_write (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .write_slot     (write_slot),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_target      (wr_target),
    .wr_seq_after   (wr_seq_after),
    .wr_seq_done    (wr_seq_done),
    .bank_hold_next (write_hold),
    .bank_page_next (write_page),
    .bank_data      (write_data)
  );

  // PAGES
  logic       ret_valid;
  logic [7:0] ret_first;
  logic [7:0] ret_last;
  logic [7:0] walk_page;
  logic [7:0] walk_next;

  rxv_stage_pages u_pages (
    .clk           (clk),
    .rst           (rst),
    .pg_avail      (pg_avail),
    .pg_page       (pg_page),
    .pg_take       (pg_take),
    .pg_link_valid (pg_link_valid),
    .pg_link_from  (pg_link_from),
    .ret_valid     (ret_valid),
    .ret_first     (ret_first),
    .ret_last      (ret_last),
    .walk_page     (walk_page),
    .walk_next     (walk_next)
  );

  // BANKS
  logic [3:0]        read_issue;
  logic [3:0][7:0]   read_page;
  logic [3:0]        read_arrive;
  logic [3:0][511:0] read_data;

  rxv_stage_banks u_banks (
    .clk         (clk),
    .rst         (rst),
    .write_slot  (write_slot),
    .write_hold  (write_hold),
    .write_page  (write_page),
    .write_data  (write_data),
    .read_issue  (read_issue),
    .read_page   (read_page),
    .read_arrive (read_arrive),
    .read_data   (read_data)
  );

  // RELEASE PLAN
  logic        rls_take;
  logic        plan_cap;
  logic        plan_data;
  logic [5:0]  cap_shift;
  logic [1:0]  cap_bank;
  logic        cap_hop;
  logic [1:0]  cap_words;
  logic [5:0]  data_shift;
  logic [1:0]  data_bank;
  logic        data_hop;
  logic [8:0]  data_words;
  logic [10:0] data_beats;
  logic [6:0]  data_last;

  rxv_stage_plan u_plan (
    .clk        (clk),
    .rst        (rst),
    .check      (rls_take),
    .mode       (rls_mode),
    .ptype      (rls_pdu.ptype),
    .start_lane (rls_pdu.start_lane),
    .pdo        (rls_pdu.pdo),
    .pay_len    (rls_pdu.pay_len),
    .start_bank (rls_pdu.start_bank),
    .words      (rls_pdu.words),
    .plan_cap   (plan_cap),
    .plan_data  (plan_data),
    .cap_shift  (cap_shift),
    .cap_bank   (cap_bank),
    .cap_hop    (cap_hop),
    .cap_words  (cap_words),
    .data_shift (data_shift),
    .data_bank  (data_bank),
    .data_hop   (data_hop),
    .data_words (data_words),
    .data_beats (data_beats),
    .data_last  (data_last)
  );

  // READ ISSUE
  logic       table_space;
  logic [3:0] read_space;

  rxv_stage_seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .core_ready     (core_ready),
    .write_slot     (write_slot),
    .rls_valid      (rls_valid),
    .rls_ready      (rls_ready),
    .rls_first_page (rls_pdu.first_page),
    .rls_last_page  (rls_pdu.last_page),
    .rls_start_bank (rls_pdu.start_bank),
    .rls_words      (rls_pdu.words),
    .table_space    (table_space),
    .rls_take       (rls_take),
    .plan_cap       (plan_cap),
    .plan_data      (plan_data),
    .cap_bank       (cap_bank),
    .cap_hop        (cap_hop),
    .cap_words      (cap_words),
    .data_bank      (data_bank),
    .data_hop       (data_hop),
    .data_words     (data_words),
    .walk_page      (walk_page),
    .walk_next      (walk_next),
    .read_space     (read_space),
    .read_issue     (read_issue),
    .read_page      (read_page)
  );

  // OUTPUT
  rxv_stage_out u_out (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .conn_epoch       (conn_epoch),
    .td_flag          (td_flag),
    .td_flag_conn     (td_flag_conn),
    .alloc_valid      (rls_take),
    .alloc_kind       (rls_mode),
    .alloc_reason     (rls_reason),
    .alloc_ptype      (rls_pdu.ptype),
    .alloc_conn       (rls_pdu.conn),
    .alloc_epoch      (rls_pdu.epoch),
    .alloc_cid        (rls_pdu.cid),
    .alloc_ttag       (rls_pdu.ttag),
    .alloc_datao      (rls_pdu.datao),
    .alloc_length     (rls_pdu.pay_len),
    .alloc_last_pdu   (rls_pdu.last_pdu),
    .alloc_cap        (plan_cap),
    .alloc_data       (plan_data),
    .alloc_cap_shift  (cap_shift),
    .alloc_cap_bank   (cap_bank),
    .alloc_cap_words  (cap_words),
    .alloc_data_shift (data_shift),
    .alloc_data_bank  (data_bank),
    .alloc_data_words (data_words),
    .alloc_data_beats (data_beats),
    .alloc_data_last  (data_last),
    .alloc_pages      (rls_pdu.words != 9'd0),
    .alloc_first_page (rls_pdu.first_page),
    .alloc_last_page  (rls_pdu.last_page),
    .table_space      (table_space),
    .read_issue       (read_issue),
    .read_space       (read_space),
    .read_arrive      (read_arrive),
    .read_data        (read_data),
    .ret_valid        (ret_valid),
    .ret_first        (ret_first),
    .ret_last         (ret_last),
    .rls_done         (rls_done),
    .rel_active       (rel_active),
    .rel_conn         (rel_conn),
    .rel_epoch        (rel_epoch),
    .dma_valid        (dma_valid),
    .dma_ready        (dma_ready),
    .dma_data         (dma_data),
    .dma_keep         (dma_keep),
    .dma_desc         (dma_desc),
    .dma_last         (dma_last),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .cap_data         (cap_data),
    .cap_conn         (cap_conn),
    .cap_last         (cap_last),
    .ev_pdu_valid     (ev_pdu_valid),
    .ev_pdu_ready     (ev_pdu_ready),
    .ev_pdu_data      (ev_pdu_data),
    .cnt_released     (cnt_released),
    .cnt_dropped      (cnt_dropped)
  );

  // CHECKS
  // A PDU is released only after every check passed, so its data never leaves with a bad digest.
  release_passed : assert property (@(posedge clk) disable iff (rst !== 1'b0) rls_valid && rls_mode == 2'd1 |-> rls_pdu.early == RSN_PASS && rls_pdu.ddgst_ok);

endmodule
