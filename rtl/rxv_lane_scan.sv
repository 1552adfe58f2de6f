// Header facts for a PDU starting at each lane of the word ahead of the parse.
module rxv_lane_scan (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,        // the parse takes a new word
  input  logic [511:0] word,
  input  logic [5:0]  keep_hi,

  output logic [63:0] odd_plen,    // PLEN below 64 or above 16383
  output logic [63:0] odd_head,    // HLEN neither 24 nor 72, or PDO of a 24-byte header not 0, 24 or 28
  output logic [63:0] hlen24,      // HLEN known and 24
  output logic [63:0] pdo24,       // PDO known and 24
  output logic [63:0] pdo28        // PDO known and 28
);

  // Bytes past lane 63 read as zero; a PDU whose header runs past the word
  // is qualified by the kept lanes.
  logic [70:2][7:0] bytes;

  always_comb begin
    bytes = '0;
    for (int k = 2; k < 64; k++) begin
      bytes[k] = word[8*k +: 8];
    end
  end

  logic [63:0] odd_plen_d;
  logic [63:0] odd_head_d;
  logic [63:0] hlen24_d;
  logic [63:0] pdo24_d;
  logic [63:0] pdo28_d;

  // A PDO other than the header's own length, found in the PDU's first word,
  // sends the PDU through a decode pass, so the data start of a new PDU can be
  // taken from a constant.
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [31:6] plen;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic        hlen_in;
    logic        pdo_in;

    assign plen = {bytes[lane + 7], bytes[lane + 6], bytes[lane + 5], bytes[lane + 4][7:6]};
    assign hlen = bytes[lane + 2];
    assign pdo = bytes[lane + 3];
    assign hlen_in = (7'(lane) + 7'd2) <= 7'(keep_hi);
    assign pdo_in = (7'(lane) + 7'd3) <= 7'(keep_hi);

    assign odd_plen_d[lane] = (plen[31:14] != '0) || (plen[13:6] == '0);
    assign hlen24_d[lane] = hlen_in && (hlen == 8'd24);
    assign pdo24_d[lane] = pdo_in && (pdo == 8'd24);
    assign pdo28_d[lane] = pdo_in && (pdo == 8'd28);
    assign odd_head_d[lane] = (hlen_in && (hlen != 8'd24) && (hlen != 8'd72))
                           || (hlen24_d[lane] && pdo_in && (pdo != 8'd0) && !pdo24_d[lane] && !pdo28_d[lane]);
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
    odd_plen <= odd_plen_d;
    odd_head <= odd_head_d;
    hlen24 <= hlen24_d;
    pdo24 <= pdo24_d;
    pdo28 <= pdo28_d;
  end

endmodule
