// Teardown sequence: epoch advance, stream fence, credit sweep and event.
module rxv_sweep
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [255:0][3:0] conn_epoch,

  // REQUESTS FROM THE REGISTERS
  input  logic              td_req,
  input  logic [7:0]        td_req_conn,
  output logic              td_busy,
  output logic              td_flag,
  output logic [7:0]        td_flag_conn,
  output logic              td_finished,

  // INGRESS
  output logic              td_valid,
  input  logic              td_ready,
  output logic [7:0]        td_conn,
  input  logic              td_done,

  // CREDIT SWEEP
  output logic              sw_start,
  output logic [7:0]        sw_conn,
  output logic [3:0]        sw_epoch,
  input  logic              sw_done,

  // RELEASE SIDE
  input  logic              rel_active,
  input  logic [7:0]        rel_conn,
  input  logic [3:0]        rel_epoch,

  // EVENT
  output logic              ev_td_valid,
  input  logic              ev_td_ready,
  output logic [63:0]       ev_td_data
);

endmodule
