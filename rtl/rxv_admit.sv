// Admission checks against the R2T credit table.
module rxv_admit
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              core_ready,

  // R2T ISSUE
  input  logic              r2t_valid,
  output logic              r2t_ready,
  input  logic [7:0]        r2t_conn,
  input  logic [9:0]        r2t_ttag,
  input  logic [15:0]       r2t_cccid,
  input  logic [31:0]       r2t_offset,
  input  logic [31:0]       r2t_length,
  input  logic [255:0][3:0] conn_epoch,

  // HEADERS AND DECISIONS
  input  logic              hdr_valid,
  output logic              hdr_ready,
  input  hdr_rec_t          hdr,
  output logic              dec_valid,
  output decision_t         dec,

  // CREDIT SWEEP
  input  logic              sw_start,
  input  logic [7:0]        sw_conn,
  input  logic [3:0]        sw_epoch,
  output logic              sw_done,

  output logic              cnt_r2t_overwrite
);

endmodule
