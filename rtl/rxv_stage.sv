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
  output logic [1:0]        pg_avail,
  output logic [1:0][7:0]   pg_page,
  input  logic [1:0]        pg_take,
  input  logic [1:0]        pg_link_valid,
  input  logic [1:0][7:0]   pg_link_from,

  // RELEASE REQUESTS FROM THE TRACKER
  input  logic              rls_valid,
  output logic              rls_ready,
  input  logic [1:0]        rls_mode,
  input  cpl_rec_t          rls_pdu,
  output logic              rls_done,
  input  logic [255:0][3:0] conn_epoch,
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
  output logic              cap_last
);

endmodule
