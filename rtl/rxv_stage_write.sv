// Staging write buffer: one held word per bank, shared spill words and the landing count.
module rxv_stage_write
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic              write_slot,       // macros write in this cycle

  // REQUESTS FROM INGRESS
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [511:0]      wr_data,
  input  wr_target_t [1:0]  wr_target,
  output logic [5:0]        wr_seq_after,
  output logic [5:0]        wr_seq_done,

  // BANK WRITE PORTS
  output logic [3:0]        bank_hold_next,   // a word waits for the next write slot
  output logic [3:0][7:0]   bank_page_next,
  output logic [3:0][511:0] bank_data
);

  localparam int SPILL = 3;

  // HELD WORDS, ONE PER BANK
  logic [3:0]            hold;
  logic [3:0][7:0]       hold_page;
  logic [3:0][3:0]       hold_tag;        // request ring index
  logic [3:0]            hold_second;     // the word is its request's second target

  // SPILL WORDS
  logic [SPILL-1:0]            spill_valid;
  logic [SPILL-1:0][7:0]       spill_page;
  logic [SPILL-1:0][3:0]       spill_tag;
  logic [SPILL-1:0]            spill_second;
  logic [SPILL-1:0][511:0]     spill_data;

  // SPILL ORDER PER BANK
  logic [3:0][SPILL-1:0][1:0]  order;
  logic [3:0][2:0]             order_count;

  // REQUEST RING
  logic [15:0][1:0]      pending;
  logic [5:0]            seq_count;
  logic [5:0]            seq_done;

  // ROUTING
  logic       accept;
  logic [1:0] target_on;
  logic [1:0] direct;
  logic [1:0] spilled;
  logic [3:0] free_at_end;
  logic [3:0] from_spill;

  assign accept = wr_valid & wr_ready;
  assign free_at_end = write_slot ? 4'hf : ~hold;

  always_comb begin
    for (int b = 0; b < 4; b++)
      from_spill[b] = free_at_end[b] & (order_count[b] != 3'd0);
    for (int t = 0; t < 2; t++) begin
      target_on[t] = accept & wr_target[t].valid;
      direct[t] = target_on[t] & free_at_end[wr_target[t].bank] & (order_count[wr_target[t].bank] == 3'd0);
      spilled[t] = target_on[t] & ~direct[t];
    end
  end

  // SPILL SLOT CHOICE
  // A spill word that moves to its bank in this cycle leaves its place free
  // for a new word at the same edge, so ready counts it as free.
  logic [SPILL-1:0] spill_leave;
  logic [SPILL-1:0] spill_open;
  logic [1:0]       free_first;
  logic [1:0]       free_second;
  logic [2:0]       free_count;
  logic [1:0][1:0]  spill_slot;

  always_comb begin
    for (int e = 0; e < SPILL; e++) begin
      spill_leave[e] = 1'b0;
      for (int b = 0; b < 4; b++)
        spill_leave[e] = spill_leave[e] | (from_spill[b] & (order[b][0] == 2'(e)));
      spill_open[e] = ~spill_valid[e] | spill_leave[e];
    end
    free_first = 2'd0;
    free_second = 2'd0;
    free_count = 3'd0;
    for (int e = SPILL - 1; e >= 0; e--) begin
      if (spill_open[e]) begin
        free_second = free_first;
        free_first = 2'(e);
      end
    end
    for (int e = 0; e < SPILL; e++)
      free_count = free_count + {2'b0, spill_open[e]};
    spill_slot[0] = free_first;
    spill_slot[1] = spilled[0] ? free_second : free_first;
  end

  assign wr_ready = core_ready & (free_count >= 3'd2);

  // BANK LOADS
  logic [3:0]          load;
  logic [3:0]          load_second;
  logic [3:0][1:0]     spill_head;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      spill_head[b] = order[b][0];
      load_second[b] = direct[1] & (wr_target[1].bank == 2'(b));
      load[b] = from_spill[b] | load_second[b] | (direct[0] & (wr_target[0].bank == 2'(b)));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         gclk;
    logic [511:0] word;
    logic [7:0]   page_next;

    rxv_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[b]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (from_spill[b])
        word <= spill_data[spill_head[b]];
      else
        word <= wr_data;
    end

    assign bank_data[b] = word;

    always_ff @(posedge clk) begin
      if (load[b]) begin
        if (from_spill[b]) begin
          hold_page[b] <= spill_page[spill_head[b]];
          hold_tag[b] <= spill_tag[spill_head[b]];
          hold_second[b] <= spill_second[spill_head[b]];
        end else begin
          hold_page[b] <= wr_target[load_second[b]].page;
          hold_tag[b] <= seq_count[3:0];
          hold_second[b] <= load_second[b];
        end
      end
    end

    always_comb begin
      if (!load[b])
        page_next = hold_page[b];
      else if (from_spill[b])
        page_next = spill_page[spill_head[b]];
      else
        page_next = wr_target[load_second[b]].page;
    end

    assign bank_hold_next[b] = load[b] | (hold[b] & ~write_slot);
    assign bank_page_next[b] = page_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      hold <= '0;
    else
      hold <= bank_hold_next;
  end

  // SPILL ENTRIES
  logic [SPILL-1:0] spill_take;
  logic [SPILL-1:0] spill_take_second;

  always_comb begin
    for (int e = 0; e < SPILL; e++) begin
      spill_take_second[e] = spilled[1] & (spill_slot[1] == 2'(e));
      spill_take[e] = spill_take_second[e] | (spilled[0] & (spill_slot[0] == 2'(e)));
    end
  end

  for (genvar e = 0; e < SPILL; e++) begin : g_spill
    logic         gclk;
    logic [511:0] word;

    rxv_clock_gate u_gate (
      .clk     (clk),
      .enable  (spill_take[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk)
      word <= wr_data;

    assign spill_data[e] = word;

    always_ff @(posedge clk) begin
      if (spill_take[e]) begin
        spill_page[e] <= wr_target[spill_take_second[e]].page;
        spill_tag[e] <= seq_count[3:0];
        spill_second[e] <= spill_take_second[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      spill_valid <= '0;
    else
      spill_valid <= spill_take | (spill_valid & ~spill_leave);
  end

  // SPILL ORDER
  // A bank takes its spilled words oldest first, because a resumed word rewrites the same place.
  logic [3:0]      push;
  logic [3:0][1:0] push_slot;
  logic [3:0][2:0] order_base;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push[b] = 1'b0;
      push_slot[b] = spill_slot[0];
      for (int t = 0; t < 2; t++) begin
        if (spilled[t] && wr_target[t].bank == 2'(b)) begin
          push[b] = 1'b1;
          push_slot[b] = spill_slot[t];
        end
      end
      order_base[b] = order_count[b] - {2'b0, from_spill[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (from_spill[b]) begin
        for (int k = 0; k < SPILL - 1; k++)
          order[b][k] <= order[b][k + 1];
      end
      if (push[b])
        order[b][order_base[b][1:0]] <= push_slot[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        order_count[b] <= order_base[b] + {2'b0, push[b]};
    end
  end

  // REQUEST RING AND LANDING COUNT
  // The landing count moves over at most two finished requests a cycle. A slot lands at most
  // four words, so two a cycle keep up, and the count never waits on a long priority chain.
  logic [15:0]      ring_valid;
  logic [15:0]      ring_done;
  logic [3:0]       landed;
  logic [3:0]       done_at;
  logic [3:0]       done_next;
  logic             advance_one;
  logic             advance_two;

  assign landed = hold & {4{write_slot}};
  assign done_at = seq_done[3:0];
  assign done_next = done_at + 4'd1;

  always_comb begin
    for (int i = 0; i < 16; i++)
      ring_done[i] = ring_valid[i] & (pending[i] == 2'b00);
  end

  assign advance_one = ring_done[done_at];
  assign advance_two = advance_one & ring_done[done_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      ring_valid <= '0;
      seq_count <= '0;
      seq_done <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (landed[b])
          pending[hold_tag[b]][hold_second[b]] <= 1'b0;
      end
      if (advance_one)
        ring_valid[done_at] <= 1'b0;
      if (advance_two)
        ring_valid[done_next] <= 1'b0;
      if (accept) begin
        pending[seq_count[3:0]] <= {wr_target[1].valid, wr_target[0].valid};
        ring_valid[seq_count[3:0]] <= 1'b1;
        seq_count <= seq_count + 6'd1;
      end
      seq_done <= seq_done + {4'd0, advance_two} + {5'd0, advance_one};
    end
  end

  assign wr_seq_after = seq_count + {5'b0, accept};
  assign wr_seq_done = seq_done;

  // CHECKS
  two_banks     : assert property (@(posedge clk) disable iff (rst !== 1'b0) accept && wr_target[0].valid && wr_target[1].valid |-> wr_target[0].bank != wr_target[1].bank);
  ring_room     : assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> !ring_valid[seq_count[3:0]]);
  spill_room    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (spilled[0] || spilled[1]) |-> free_count >= 3'(spilled[0]) + 3'(spilled[1]));

endmodule
