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

  // Only a PLEN out of range or a header of another length sends a PDU
  // through a decode pass. Every fact already holds its test against the
  // word's lanes, so the parse only picks the one of its boundary lane.
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [31:0] plen;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic        hlen_in;
    logic        flags_in;
    logic        plen_in;
    logic        short_plen;
    logic        long_plen;
    logic        odd_plen;
    logic        odd_head;
    logic        hlen24;
    logic        hflag;
    logic        dflag;
    logic        rec_in;
    logic        pdo_clear;
    logic        data_in;

    assign plen = {bytes[lane + 7], bytes[lane + 6], bytes[lane + 5], bytes[lane + 4]};
    assign hlen = bytes[lane + 2];
    assign pdo = bytes[lane + 3];
    assign flags_in = (7'(lane) + 7'd1) <= 7'(keep_hi);
    assign hlen_in = (7'(lane) + 7'd2) <= 7'(keep_hi);
    assign plen_in = (7'(lane) + 7'd7) <= 7'(keep_hi);

    // From lane 0 a PDU of exactly 64 bytes also ends in its first word.
    if (lane == 0) begin : g_first
      assign short_plen = (plen[31:6] == '0) || (plen == 32'd64);
    end else begin : g_other
      assign short_plen = plen[31:6] == '0;
    end

    assign long_plen = plen > 32'(rxv_pkg::MAX_PLEN);
    assign odd_plen = short_plen || long_plen;
    assign hlen24 = hlen_in && (hlen == 8'd24);
    assign odd_head = hlen_in && (hlen != 8'd24) && (hlen != 8'd72);
    assign hflag = flags_in && bytes[lane + 1][0];
    assign dflag = flags_in && bytes[lane + 1][1];
    assign rec_in = (7'(lane) + (hflag ? 7'd27 : 7'd23)) <= 7'(keep_hi);

    // The data start is tested against the word's end only, because a
    // resumed word starts the data run again at the PDO. The header and its
    // digest must be in the kept lanes, since the residue then keeps no
    // header run for a later check.
    assign pdo_clear = pdo >= (hflag ? 8'd28 : 8'd24);
    assign data_in = pdo <= 8'(63 - lane);

    assign facts_d.odd[lane] = plen_in && (odd_plen || odd_head);
    assign facts_d.rec[lane] = hlen24 && rec_in;
    assign facts_d.hchk[lane] = hlen24 && rec_in && hflag;
    assign facts_d.drun[lane] = hlen24 && rec_in && dflag && pdo_clear && data_in;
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
