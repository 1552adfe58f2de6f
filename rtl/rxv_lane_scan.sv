// Header facts for a PDU starting at each lane of the word ahead of the parse.
module rxv_lane_scan
  import rxv_conn_state_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,        // the parse takes a new word
  input  logic [511:0] word,
  input  logic [5:0]   keep_hi,

  output lane_facts_t  facts
);

  // Bytes past lane 63 read as zero; a PDU whose header runs past the word
  // is qualified by the kept lanes.
  logic [70:1][7:0] bytes;

  always_comb begin
    bytes = '0;
    for (int k = 1; k < 64; k++) begin
      bytes[k] = word[8*k +: 8];
    end
  end

  lane_facts_t facts_d;

  // A PDO other than the header's own length, found in the PDU's first word,
  // sends the PDU through a decode pass, so the data start of a new PDU can be
  // taken from a constant. Every fact already holds its test against the last
  // kept lane, so the parse only picks the one of its boundary lane.
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [31:6] plen;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic        hlen_in;
    logic        pdo_in;
    logic        flags_in;
    logic        odd_plen;
    logic        odd_head;
    logic        hlen24;
    logic        pdo24;
    logic        pdo28;
    logic        hflag;
    logic        dflag;
    logic        rec_in;
    logic        data_in;

    assign plen = {bytes[lane + 7], bytes[lane + 6], bytes[lane + 5], bytes[lane + 4][7:6]};
    assign hlen = bytes[lane + 2];
    assign pdo = bytes[lane + 3];
    assign flags_in = (7'(lane) + 7'd1) <= 7'(keep_hi);
    assign hlen_in = (7'(lane) + 7'd2) <= 7'(keep_hi);
    assign pdo_in = (7'(lane) + 7'd3) <= 7'(keep_hi);

    // From lane 0 a PDU of exactly 64 bytes also ends in its first word.
    if (lane == 0) begin : g_first
      assign odd_plen = (plen[31:14] != '0) || (plen[13:6] == '0)
                     || ((plen[13:6] == 8'd1) && (bytes[4][5:0] == 6'd0));
    end else begin : g_other
      assign odd_plen = (plen[31:14] != '0) || (plen[13:6] == '0);
    end

    assign hlen24 = hlen_in && (hlen == 8'd24);
    assign pdo24 = pdo_in && (pdo == 8'd24);
    assign pdo28 = pdo_in && (pdo == 8'd28);
    assign odd_head = (hlen_in && (hlen != 8'd24) && (hlen != 8'd72))
                   || (hlen24 && pdo_in && (pdo != 8'd0) && !pdo24 && !pdo28);
    assign hflag = flags_in && bytes[lane + 1][0];
    assign dflag = flags_in && bytes[lane + 1][1];
    assign rec_in = (7'(lane) + (hflag ? 7'd27 : 7'd23)) <= 7'(keep_hi);
    assign data_in = (7'(lane) + (pdo28 ? 7'd28 : 7'd24)) <= 7'(keep_hi);

    assign facts_d.plen_in[lane] = (7'(lane) + 7'd7) <= 7'(keep_hi);
    assign facts_d.hflag[lane] = hflag;
    assign facts_d.odd[lane] = facts_d.plen_in[lane] && (odd_plen || odd_head);
    assign facts_d.pdo28[lane] = pdo28;
    assign facts_d.rec[lane] = hlen24 && rec_in;
    assign facts_d.hchk[lane] = hlen24 && rec_in && hflag;
    assign facts_d.dhere[lane] = dflag && (pdo24 || pdo28) && data_in;
    assign facts_d.drun[lane] = dflag && (pdo24 || pdo28) && data_in && (pdo28 || !hflag);
  end

  // REGISTER
  logic gclk;

  rxv_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    facts <= facts_d;
  end

endmodule
