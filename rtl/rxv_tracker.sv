// Pending-PDU tracker and release sequencer.
module rxv_tracker
  import rxv_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // COMPLETIONS AND DECISIONS
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  cpl_rec_t          cpl,
  input  logic              dec_valid,
  input  decision_t         dec,
  input  logic [255:0][3:0] conn_epoch,

  // STAGING
  input  logic [5:0]        wr_seq_after,
  input  logic [5:0]        wr_seq_done,
  output logic              rls_valid,
  input  logic              rls_ready,
  output logic [1:0]        rls_mode,
  output cpl_rec_t          rls_pdu,
  input  logic              rls_done,
  output logic              pg_wait_helps,

  // EVENTS AND COUNTS
  output logic              ev_pdu_valid,
  input  logic              ev_pdu_ready,
  output logic [63:0]       ev_pdu_data,
  output logic              cnt_released,
  output logic              cnt_dropped
);

endmodule
