// West stream parse: connection state, PDU boundaries, headers and staging requests.
module rxv_ingress
  import rxv_pkg::*;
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

  // COMMANDS AND TEARDOWN, TAKEN IN STREAM ORDER
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_kind,
  input  logic [7:0]        cmd_conn,
  input  conn_cfg_t         cmd_cfg,
  input  logic              td_valid,
  output logic              td_ready,
  input  logic [7:0]        td_conn,
  output logic              td_done,

  // HEADER RECORDS TO ADMISSION
  output logic              hdr_valid,
  input  logic              hdr_ready,
  output hdr_rec_t          hdr,

  // STAGING WRITES
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [511:0]      wr_data,
  output wr_target_t [1:0]  wr_target,

  // PAGES
  input  logic [1:0]        pg_avail,
  input  logic [1:0][7:0]   pg_page,
  output logic [1:0]        pg_take,
  output logic [1:0]        pg_link_valid,
  output logic [1:0][7:0]   pg_link_from,
  input  logic              pg_wait_helps,

  // COMPLETION RECORDS
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output cpl_rec_t          cpl,

  // FRAMING FAULT EVENTS AND COUNTS
  output logic              ev_fault_valid,
  input  logic              ev_fault_ready,
  output logic [63:0]       ev_fault_data,
  output logic              cnt_discarded
);

endmodule
