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

endmodule
