// CRC32C engines over lane-masked 512-bit words.
module rxv_digest (
  input  logic         clk,
  input  logic         scan_en,

  // WORD TWO STAGES AHEAD OF THE PARSE
  input  logic         load,          // the parse takes a new word
  input  logic [511:0] word,
  input  logic [63:0]  keep,          // lanes of the run

  // RESIDUE OF THE CONTINUING RUN
  input  logic [31:0]  r_in,
  input  logic         fresh,         // the word's lanes are not yet in r_in
  input  logic         advance,       // r_in ends at the previous word

  // HEADER ENGINES
  input  logic [63:0]  h_end,         // lane of the open PDU's last digest byte, one-hot
  output logic         h_match,       // the open PDU's run matched its digest there, in the cycle before
  output logic [63:0]  h_fits,        // a 24-byte header from this lane matches its digest
  input  logic [63:0]  s_lane,        // start of a run that begins in this word

  // DATA ENGINES
  input  logic [63:0]  d_end,
  input  logic         d_start_here,  // the open PDU's run starts in this word
  input  logic [5:0]   a_lane,        // the open PDU's data start
  input  logic [5:0]   v_lane,        // a new PDU's data start, or a_lane past lane 35
  input  logic         d_hold,        // keep the data run's values for the check
  output logic         d_match,       // check of the values kept in the cycle before
  input  logic [1:0]   r_pick,        // 0 continuing run, 1 run from s_lane, 2 from v_lane, 3 from a_lane
  output logic [31:0]  r_out
);

  // CRC32C, REFLECTED
  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hB798B438;  // register after a run and its own digest

  function automatic logic [31:0] crc_byte(input logic [31:0] r, input logic [7:0] d);
    logic [31:0] c;
    c = r ^ {24'h0, d};
    for (int b = 0; b < 8; b++) begin
      c = c[0] ? ((c >> 1) ^ POLY) : (c >> 1);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] r, input int bytes);
    logic [31:0] c;
    c = r;
    for (int n = 0; n < bytes; n++) begin
      c = crc_byte(c, 8'h00);
    end
    return c;
  endfunction

  // LANE TERMS
  // Every run is taken as if the word were zero after its last lane, so a
  // residue always ends at lane 63 and a resumed word needs no shift.
  logic [63:0][31:0] term;

  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [7:0]       byte_in;
    logic [7:0][31:0] part;

    assign byte_in = keep[lane] ? word[8*lane +: 8] : 8'h00;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [31:0] COLUMN = crc_zeros(crc_byte(32'h0, 8'(1 << b)), 63 - lane);
      assign part[b] = byte_in[b] ? COLUMN : 32'h0;
    end

    always_comb begin
      term[lane] = '0;
      for (int b = 0; b < 8; b++) begin
        term[lane] = term[lane] ^ part[b];
      end
    end
  end

  // SUFFIX SCAN
  // suffix[k] covers lanes k to 63. The scan takes two stages: the first
  // forms the suffixes inside each group of eight lanes, the second adds the
  // groups above. Both stages load with the word they belong to.
  logic              gclk;
  logic [63:0][31:0] local_d;
  logic [63:0][31:0] local_q;
  logic [7:0][31:0]  above;
  logic [63:0][31:0] suffix;
  logic [63:0][31:0] held;

  rxv_clock_gate u_suffix_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Kogge-Stone inside each group, highest lane first.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [7:0][31:0] x;
      for (int i = 0; i < 8; i++) begin
        x[i] = term[8 * g + 7 - i];
      end
      for (int d = 1; d < 8; d = d * 2) begin
        for (int i = 7; i >= d; i--) begin
          x[i] = x[i] ^ x[i - d];
        end
      end
      for (int i = 0; i < 8; i++) begin
        local_d[8 * g + 7 - i] = x[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    local_q <= local_d;
  end

  // Groups above each group, as a Kogge-Stone over the group totals.
  always_comb begin
    logic [7:0][31:0] y;
    for (int i = 0; i < 8; i++) begin
      y[i] = (i == 0) ? 32'h0 : local_q[8 * (8 - i)];
    end
    for (int d = 1; d < 8; d = d * 2) begin
      for (int i = 7; i >= d; i--) begin
        y[i] = y[i] ^ y[i - d];
      end
    end
    for (int g = 0; g < 8; g++) begin
      above[g] = y[7 - g];
    end
    for (int k = 0; k < 64; k++) begin
      suffix[k] = local_q[k] ^ above[k / 8];
    end
  end

  // SUFFIX REGISTER
  always_ff @(posedge gclk) begin
    held <= suffix;
  end

  // RUN STARTS AND ENDS
  // start_val[a] is a run from lane a to the last kept lane, end_val[e] the
  // value a run ending at lane e must reach.
  logic [63:0][31:0] start_val;
  logic [63:0][31:0] end_val;

  for (genvar lane = 0; lane < 64; lane++) begin : g_edge
    localparam logic [31:0] START = crc_zeros(INIT, 64 - lane);
    localparam logic [31:0] CHECK = crc_zeros(RESIDUE, 63 - lane);

    assign start_val[lane] = held[lane] ^ START;
    if (lane == 63) begin : g_last
      assign end_val[lane] = CHECK;
    end else begin : g_inner
      assign end_val[lane] = held[lane + 1] ^ CHECK;
    end
  end

  // CONTINUING RUN
  logic [31:0][31:0] adv_part;
  logic [31:0]       shifted;
  logic [31:0]       cont;

  for (genvar j = 0; j < 32; j++) begin : g_adv
    localparam logic [31:0] COLUMN = crc_zeros(32'h1 << j, 64);
    assign adv_part[j] = r_in[j] ? COLUMN : 32'h0;
  end

  always_comb begin
    shifted = '0;
    for (int j = 0; j < 32; j++) begin
      shifted = shifted ^ adv_part[j];
    end
  end

  always_comb begin
    cont = r_in;
    if (fresh) begin
      cont = (advance ? shifted : r_in) ^ held[0];
    end
  end

  // SELECTS
  // These lanes come one-hot, so each select is an AND-OR without a decoder.
  logic [31:0] from_s;
  logic [31:0] h_target;
  logic [31:0] d_target;

  always_comb begin
    from_s = '0;
    h_target = '0;
    d_target = '0;
    for (int k = 0; k < 64; k++) begin
      from_s = from_s | (s_lane[k] ? start_val[k] : 32'h0);
      h_target = h_target | (h_end[k] ? end_val[k] : 32'h0);
      d_target = d_target | (d_end[k] ? end_val[k] : 32'h0);
    end
  end

  // DATA RUN STARTS
  // The open PDU's data run and a new PDU's start in one word only when the
  // open PDU ends there, so its run starts by lane 35 and the new PDU's past
  // lane 23. The low select takes the open PDU's start by lane 35, and the
  // high select a new PDU's start or the open PDU's past lane 35.
  localparam int LOW_LANES = 36;
  localparam int HIGH_FIRST = 24;

  logic [31:0] from_low;
  logic [31:0] from_high;
  logic        a_low;

  always_comb begin
    from_low = '0;
    for (int k = 0; k < LOW_LANES; k++) begin
      from_low = from_low | ((a_lane == 6'(k)) ? start_val[k] : 32'h0);
    end
  end

  // The new PDU's lane comes from an adder, so its low bits, which settle
  // first, pick inside each group of eight lanes, and its high bits pick the
  // group last.
  logic [7:0]       v_low;
  logic [7:0]       v_high;
  logic [7:0][31:0] v_group;

  assign v_low = 8'h1 << v_lane[2:0];
  assign v_high = 8'h1 << v_lane[5:3];

  always_comb begin
    from_high = '0;
    v_group = '0;
    for (int g = HIGH_FIRST / 8; g < 8; g++) begin
      for (int j = 0; j < 8; j++) begin
        v_group[g] = v_group[g] | (v_low[j] ? start_val[8 * g + j] : 32'h0);
      end
      from_high = from_high | (v_high[g] ? v_group[g] : 32'h0);
    end
  end

  assign a_low = a_lane < 6'(LOW_LANES);

  // ENGINES
  // The open PDU's header run always began in an earlier pass; its check is
  // compared a cycle later. A new PDU's 24-byte header and its digest lie in
  // one word, so its check is made for every lane ahead of the choice of its
  // start lane.
  logic [31:0] h_value_q;
  logic [31:0] h_target_q;

  always_ff @(posedge clk) begin
    h_value_q <= cont;
    h_target_q <= h_target;
  end

  assign h_match = (h_value_q == h_target_q);

  for (genvar lane = 0; lane < 64; lane++) begin : g_fits
    if (lane + 27 < 64) begin : g_in
      assign h_fits[lane] = ((start_val[lane] ^ end_val[lane + 27]) == '0);
    end else begin : g_out
      assign h_fits[lane] = 1'b0;
    end
  end

  // The data digest is compared a cycle later: its record waits for its own
  // write request anyway.
  logic [31:0] d_value_q;
  logic [31:0] d_target_q;

  always_ff @(posedge clk) begin
    if (d_hold) begin
      if (!d_start_here) begin
        d_value_q <= cont;
      end else if (a_low) begin
        d_value_q <= from_low;
      end else begin
        d_value_q <= from_high;
      end
      d_target_q <= d_target;
    end
  end

  assign d_match = (d_value_q == d_target_q);

  always_comb begin
    case (r_pick)
      2'd1:    r_out = from_s;
      2'd2:    r_out = from_high;
      2'd3:    r_out = from_low;
      default: r_out = cont;
    endcase
  end

endmodule
