// NVMe/TCP host-to-controller receive validator for one 400GbE port.
module sailor_rxv #(
  parameter int PENDING_ENTRIES = 12
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // WEST, FROM THE TCP OFFLOAD ENGINE
  input  logic         tcp_valid,
  output logic         tcp_ready,
  input  logic [511:0] tcp_data,
  input  logic [63:0]  tcp_keep,
  input  logic [7:0]   tcp_conn,
  input  logic         tcp_sos,
  input  logic         tcp_eos,

  // EAST, TO HOST WRITE DMA
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [511:0] dma_data,
  output logic [63:0]  dma_keep,
  output logic [95:0]  dma_desc,
  output logic         dma_last,

  // NORTH, R2T ISSUE FROM THE TRANSMIT PATH
  input  logic         r2t_valid,
  output logic         r2t_ready,
  input  logic [7:0]   r2t_conn,
  input  logic [9:0]   r2t_ttag,
  input  logic [15:0]  r2t_cccid,
  input  logic [31:0]  r2t_offset,
  input  logic [31:0]  r2t_length,

  // NORTH, CAPSULES TO THE COMMAND PROCESSOR
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [255:0] cap_data,
  output logic [7:0]   cap_conn,
  output logic         cap_last,

  // NORTH, EVENTS
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  // SOUTH, APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rxv_pkg::*;

  // RESETS
  logic rst_n_sync;
  logic apb_rst_n_sync;
  logic rst;
  logic apb_rst;

  rxv_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  rxv_sync u_apb_rst_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign apb_rst = ~apb_rst_n_sync;

  // CONNECTION FLAGS
  logic [255:0]      conn_enable;
  logic [255:0]      conn_valid;
  logic [255:0][3:0] conn_epoch;
  logic              core_ready;

  // COMMANDS AND TEARDOWN INTO THE STREAM
  logic              cmd_valid;
  logic              cmd_ready;
  logic [1:0]        cmd_kind;
  logic [7:0]        cmd_conn;
  conn_cfg_t         cmd_cfg;
  logic              td_valid;
  logic              td_ready;
  logic [7:0]        td_conn;
  logic              td_done;

  // HEADERS AND DECISIONS
  logic              hdr_valid;
  logic              hdr_ready;
  hdr_rec_t          hdr;
  logic [1:0]        hdr_r2ts;
  logic [1:0]        r2t_count;
  logic [1:0][1:0]   r2t_number;
  logic [1:0]        r2t_held;
  logic              dec_valid;
  decision_t         dec;

  // STAGING WRITES AND PAGES
  logic              wr_valid;
  logic              wr_ready;
  logic [511:0]      wr_data;
  wr_target_t [1:0]  wr_target;
  logic [3:0]        pg_avail;
  logic [3:0][7:0]   pg_page;
  logic [1:0]        pg_take;
  logic [1:0]        pg_link_valid;
  logic [1:0][7:0]   pg_link_from;
  logic              pg_wait_helps;

  // COMPLETIONS AND RELEASE
  logic              cpl_valid;
  logic              cpl_ready;
  cpl_rec_t          cpl;
  logic              rls_valid;
  logic              rls_ready;
  logic [1:0]        rls_mode;
  logic [3:0]        rls_reason;
  cpl_rec_t          rls_pdu;
  logic              rls_done;
  logic [5:0]        wr_seq_after;
  logic [5:0]        wr_seq_done;
  logic              rel_active;
  logic [7:0]        rel_conn;
  logic [3:0]        rel_epoch;

  // CREDIT SWEEP
  logic              sw_start;
  logic [7:0]        sw_conn;
  logic [3:0]        sw_epoch;
  logic              sw_done;

  // TEARDOWN REQUESTS AND FLAG UPDATES
  logic              td_req;
  logic [7:0]        td_req_conn;
  logic              td_busy;
  logic              td_flag;
  logic [7:0]        td_flag_conn;
  logic              td_finished;

  // EVENTS AND COUNTS
  logic              ev_pdu_valid;
  logic              ev_pdu_ready;
  logic [63:0]       ev_pdu_data;
  logic              ev_fault_valid;
  logic              ev_fault_ready;
  logic [63:0]       ev_fault_data;
  logic              ev_td_valid;
  logic              ev_td_ready;
  logic [63:0]       ev_td_data;
  logic              cnt_released;
  logic              cnt_dropped;
  logic              cnt_discarded;
  logic              cnt_r2t_overwrite;

  // UNITS
  rxv_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .tcp_valid      (tcp_valid),
    .tcp_ready      (tcp_ready),
    .tcp_data       (tcp_data),
    .tcp_keep       (tcp_keep),
    .tcp_conn       (tcp_conn),
    .tcp_sos        (tcp_sos),
    .tcp_eos        (tcp_eos),
    .conn_enable    (conn_enable),
    .conn_valid     (conn_valid),
    .conn_epoch     (conn_epoch),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_kind       (cmd_kind),
    .cmd_conn       (cmd_conn),
    .cmd_cfg        (cmd_cfg),
    .td_valid       (td_valid),
    .td_ready       (td_ready),
    .td_conn        (td_conn),
    .td_done        (td_done),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr            (hdr),
    .hdr_r2ts       (hdr_r2ts),
    .r2t_count      (r2t_count),
    .r2t_number     (r2t_number),
    .r2t_held       (r2t_held),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_target      (wr_target),
    .pg_avail       (pg_avail),
    .pg_page        (pg_page),
    .pg_take        (pg_take),
    .pg_link_valid  (pg_link_valid),
    .pg_link_from   (pg_link_from),
    .pg_wait_helps  (pg_wait_helps),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl            (cpl),
    .ev_fault_valid (ev_fault_valid),
    .ev_fault_ready (ev_fault_ready),
    .ev_fault_data  (ev_fault_data),
    .cnt_discarded  (cnt_discarded)
  );

  rxv_admit u_admit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .r2t_valid         (r2t_valid),
    .r2t_ready         (r2t_ready),
    .r2t_conn          (r2t_conn),
    .r2t_ttag          (r2t_ttag),
    .r2t_cccid         (r2t_cccid),
    .r2t_offset        (r2t_offset),
    .r2t_length        (r2t_length),
    .conn_epoch        (conn_epoch),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr               (hdr),
    .hdr_r2ts          (hdr_r2ts),
    .dec_valid         (dec_valid),
    .dec               (dec),
    .r2t_count         (r2t_count),
    .r2t_number        (r2t_number),
    .ingress_held      (r2t_held),
    .sw_start          (sw_start),
    .sw_conn           (sw_conn),
    .sw_epoch          (sw_epoch),
    .td_done           (td_done),
    .sw_done           (sw_done),
    .cnt_r2t_overwrite (cnt_r2t_overwrite)
  );

  rxv_stage u_stage (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_target     (wr_target),
    .wr_seq_after  (wr_seq_after),
    .wr_seq_done   (wr_seq_done),
    .pg_avail      (pg_avail),
    .pg_page       (pg_page),
    .pg_take       (pg_take),
    .pg_link_valid (pg_link_valid),
    .pg_link_from  (pg_link_from),
    .rls_valid     (rls_valid),
    .rls_ready     (rls_ready),
    .rls_mode      (rls_mode),
    .rls_reason    (rls_reason),
    .rls_pdu       (rls_pdu),
    .rls_done      (rls_done),
    .conn_epoch    (conn_epoch),
    .td_flag       (td_flag),
    .td_flag_conn  (td_flag_conn),
    .rel_active    (rel_active),
    .rel_conn      (rel_conn),
    .rel_epoch     (rel_epoch),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .dma_keep      (dma_keep),
    .dma_desc      (dma_desc),
    .dma_last      (dma_last),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_conn      (cap_conn),
    .cap_last      (cap_last),
    .ev_pdu_valid  (ev_pdu_valid),
    .ev_pdu_ready  (ev_pdu_ready),
    .ev_pdu_data   (ev_pdu_data),
    .cnt_released  (cnt_released),
    .cnt_dropped   (cnt_dropped)
  );

  rxv_tracker #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl           (cpl),
    .dec_valid     (dec_valid),
    .dec           (dec),
    .conn_epoch    (conn_epoch),
    .td_flag       (td_flag),
    .td_flag_conn  (td_flag_conn),
    .wr_seq_after  (wr_seq_after),
    .wr_seq_done   (wr_seq_done),
    .rls_valid     (rls_valid),
    .rls_ready     (rls_ready),
    .rls_mode      (rls_mode),
    .rls_reason    (rls_reason),
    .rls_pdu       (rls_pdu),
    .rls_done      (rls_done),
    .pg_wait_helps (pg_wait_helps)
  );

  rxv_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_ready        (core_ready),
    .conn_enable       (conn_enable),
    .conn_valid        (conn_valid),
    .conn_epoch        (conn_epoch),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_conn          (cmd_conn),
    .cmd_cfg           (cmd_cfg),
    .td_req            (td_req),
    .td_req_conn       (td_req_conn),
    .td_busy           (td_busy),
    .td_flag           (td_flag),
    .td_flag_conn      (td_flag_conn),
    .td_finished       (td_finished),
    .ev_pdu_valid      (ev_pdu_valid),
    .ev_pdu_ready      (ev_pdu_ready),
    .ev_pdu_data       (ev_pdu_data),
    .ev_fault_valid    (ev_fault_valid),
    .ev_fault_ready    (ev_fault_ready),
    .ev_fault_data     (ev_fault_data),
    .ev_td_valid       (ev_td_valid),
    .ev_td_ready       (ev_td_ready),
    .ev_td_data        (ev_td_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data),
    .cnt_released      (cnt_released),
    .cnt_dropped       (cnt_dropped),
    .cnt_discarded     (cnt_discarded),
    .cnt_r2t_overwrite (cnt_r2t_overwrite)
  );

  rxv_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .conn_epoch   (conn_epoch),
    .td_req       (td_req),
    .td_req_conn  (td_req_conn),
    .td_busy      (td_busy),
    .td_flag      (td_flag),
    .td_flag_conn (td_flag_conn),
    .td_finished  (td_finished),
    .td_valid     (td_valid),
    .td_ready     (td_ready),
    .td_conn      (td_conn),
    .td_done      (td_done),
    .sw_start     (sw_start),
    .sw_conn      (sw_conn),
    .sw_epoch     (sw_epoch),
    .sw_done      (sw_done),
    .rel_active   (rel_active),
    .rel_conn     (rel_conn),
    .rel_epoch    (rel_epoch),
    .ev_td_valid  (ev_td_valid),
    .ev_td_ready  (ev_td_ready),
    .ev_td_data   (ev_td_data)
  );

  // SCAN OUTPUTS, DRIVEN BY THE CHAINS AFTER STITCHING
  assign scan_out = '0;

endmodule
