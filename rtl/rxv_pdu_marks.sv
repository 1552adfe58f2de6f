// Positions and digest presence of a PDU from its common header.
module rxv_pdu_marks (
  input  logic [5:0]  start_lane,
  input  logic        hdgstf,
  input  logic        ddgstf,
  input  logic [7:0]  hlen,
  input  logic [7:0]  pdo,
  input  logic [31:0] plen,

  output logic [14:0] last_at,     // {word, lane} of the last byte
  output logic [8:0]  hend_at,     // last byte of the header digest
  output logic [8:0]  rec_at,      // byte that completes the header record
  output logic [8:0]  data_at,     // first data byte
  output logic        hrun_ok,
  output logic        drun_ok,
  output logic        bad_plen
);

  // Header digest bytes that would start before byte 8 overlap PLEN, a header
  // digest past the PDU's end is not in the PDU, and data that starts inside
  // the header or its digest would overlap the header run, so none of these
  // is checked and each counts as failed.
  logic [8:0] rec_off;
  logic [8:0] hdr_digest;

  assign last_at = 15'(start_lane) + plen[14:0] - 15'd1;
  assign hend_at = 9'(start_lane) + 9'(hlen) + 9'd3;
  assign data_at = 9'(start_lane) + 9'(pdo);
  assign hdr_digest = hdgstf ? 9'd4 : 9'd0;
  assign rec_off = 9'(hlen) + hdr_digest - 9'd1;
  assign rec_at = 9'(start_lane) + ((rec_off < 9'd19) || (rec_off == 9'h1FF) ? 9'd19 : rec_off);
  assign hrun_ok = hdgstf && (hlen >= 8'd8) && ((32'(hlen) + 32'd4) <= plen);
  assign drun_ok = ddgstf
                && (pdo >= 8'd8)
                && (9'(pdo) >= (9'(hlen) + hdr_digest))
                && ((32'(pdo) + 32'd4) <= plen);
  assign bad_plen = (plen < 32'(rxv_pkg::MIN_PLEN)) || (plen > 32'(rxv_pkg::MAX_PLEN));

endmodule
