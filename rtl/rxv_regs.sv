// APB registers, core crossing, connection flags, counters and the event queue.
module rxv_regs
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              apb_clk,
  input  logic              apb_rst,
  input  logic              scan_en,

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // CONNECTION FLAGS AND COMMANDS
  input  logic              core_ready,
  output logic [255:0]      conn_enable,
  output logic [255:0]      conn_valid,
  output logic [255:0][3:0] conn_epoch,
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic [1:0]        cmd_kind,
  output logic [7:0]        cmd_conn,
  output conn_cfg_t         cmd_cfg,

  // TEARDOWN
  output logic              td_req,
  output logic [7:0]        td_req_conn,
  input  logic              td_busy,
  input  logic              td_flag,
  input  logic [7:0]        td_flag_conn,
  input  logic              td_finished,

  // EVENTS
  input  logic              ev_pdu_valid,
  output logic              ev_pdu_ready,
  input  logic [63:0]       ev_pdu_data,
  input  logic              ev_fault_valid,
  output logic              ev_fault_ready,
  input  logic [63:0]       ev_fault_data,
  input  logic              ev_td_valid,
  output logic              ev_td_ready,
  input  logic [63:0]       ev_td_data,
  output logic              evt_valid,
  input  logic              evt_ready,
  output logic [63:0]       evt_data,

  // COUNTS
  input  logic              cnt_released,
  input  logic              cnt_dropped,
  input  logic              cnt_discarded,
  input  logic              cnt_r2t_overwrite
);

  // CROSSING
  logic        req;
  logic [4:0]  req_addr;
  logic        req_write;
  logic [7:0]  req_wdata;
  logic [7:0]  req_sel;
  conn_cfg_t   req_cfg;
  logic        ack;
  logic [31:0] ans_data;
  logic        ans_error;
  logic        finish_toggle;
  logic        core_running;

  // APB DOMAIN
  rxv_apb_slave u_apb (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .req_sel       (req_sel),
    .req_cfg       (req_cfg),
    .ack           (ack),
    .ans_data      (ans_data),
    .ans_error     (ans_error),
    .core_running  (core_running),
    .core_ready    (core_ready),
    .cmd_busy      (cmd_valid),
    .td_busy       (td_busy),
    .finish_toggle (finish_toggle)
  );

  // CORE DOMAIN
  rxv_core_regs u_core (
    .clk               (clk),
    .rst               (rst),
    .req               (req),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .req_sel           (req_sel),
    .req_cfg           (req_cfg),
    .ack               (ack),
    .ans_data          (ans_data),
    .ans_error         (ans_error),
    .finish_toggle     (finish_toggle),
    .running           (core_running),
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
    .td_finished       (td_finished),
    .cnt_released      (cnt_released),
    .cnt_dropped       (cnt_dropped),
    .cnt_discarded     (cnt_discarded),
    .cnt_r2t_overwrite (cnt_r2t_overwrite)
  );

  rxv_conn_flags u_flags (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_take     (cmd_valid && cmd_ready),
    .cmd_kind     (cmd_kind),
    .cmd_conn     (cmd_conn),
    .td_flag      (td_flag),
    .td_flag_conn (td_flag_conn),
    .conn_enable  (conn_enable),
    .conn_valid   (conn_valid),
    .conn_epoch   (conn_epoch)
  );

  rxv_event_queue u_events (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ev_td_valid    (ev_td_valid),
    .ev_td_ready    (ev_td_ready),
    .ev_td_data     (ev_td_data),
    .ev_fault_valid (ev_fault_valid),
    .ev_fault_ready (ev_fault_ready),
    .ev_fault_data  (ev_fault_data),
    .ev_pdu_valid   (ev_pdu_valid),
    .ev_pdu_ready   (ev_pdu_ready),
    .ev_pdu_data    (ev_pdu_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );

endmodule
