// Release intake and read issue: up to two segments share each read slot.
module rxv_stage_seq
  import rxv_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            core_ready,
  input  logic            write_slot,       // macros write in this cycle

  // RELEASE REQUESTS
  input  logic            rls_valid,
  output logic            rls_ready,
  input  logic [7:0]      rls_first_page,
  input  logic [7:0]      rls_last_page,
  input  logic [1:0]      rls_start_bank,
  input  logic [8:0]      rls_words,
  input  logic            table_space,
  output logic            rls_take,

  // PLAN OF THE OFFERED RELEASE
  input  logic            plan_cap,
  input  logic            plan_data,
  input  logic [1:0]      cap_bank,
  input  logic            cap_hop,
  input  logic [1:0]      cap_words,
  input  logic [1:0]      data_bank,
  input  logic            data_hop,
  input  logic [8:0]      data_words,

  // PAGE CHAIN
  output logic [7:0]      walk_page,
  input  logic [7:0]      walk_next,

  // READ SLOTS
  input  logic [3:0]      read_space,
  output logic [3:0]      read_issue,
  output logic [3:0][7:0] read_page
);

  // RELEASES IN INTAKE
  // A segment starts on page 0 or 1 of its PDU and may run onto the next one. Pages 1 and 2 are
  // the last page when the PDU ends there, else the head release reads them from the link table
  // in write slots. Two places let a release leave in the same cycle as the segment ahead of it.
  typedef struct packed {
    logic       cap;            // the SQE segment is still to go
    logic       data;           // the data segment is still to go
    logic [7:0] first;
    logic [7:0] page1;
    logic [7:0] page2;
    logic       page1_ok;
    logic       page2_ok;
    logic [1:0] cap_bank;
    logic       cap_hop;
    logic [1:0] cap_words;
    logic [1:0] data_bank;
    logic       data_hop;
    logic [8:0] data_words;
  } intake_t;

  intake_t [1:0] r;
  logic    [1:0] r_valid;
  logic          r_head;        // place of the oldest release
  intake_t       h;

  assign h = r[r_head];

  // SEGMENT BEING READ (X) AND THE ONE BEHIND IT (Y)
  logic       x_valid;
  logic [7:0] x_page;
  logic [7:0] x_next;           // link of x_page, valid in every write slot
  logic [1:0] x_bank;
  logic [8:0] x_left;
  logic [3:0] x_mask;           // places of the next four words already issued
  logic       y_valid;
  logic [7:0] y_page;
  logic [7:0] y_next;
  logic [1:0] y_bank;
  logic [8:0] y_left;
  logic [3:0] y_mask;
  logic       y_next_ok;        // y_next is the link of y_page, else Y waits to become X

  // SEGMENT ON OFFER FROM INTAKE
  logic       s_ready;
  logic       s_hop;
  logic [7:0] s_page;
  logic [7:0] s_next;
  logic [1:0] s_bank;
  logic [8:0] s_left;
  logic       s_move;
  logic       r_leave;

  assign s_ready = r_valid[r_head] & h.page1_ok & h.page2_ok;
  assign s_hop = h.cap ? h.cap_hop : h.data_hop;
  assign s_page = s_hop ? h.page1 : h.first;
  assign s_next = s_hop ? h.page2 : h.page1;
  assign s_bank = h.cap ? h.cap_bank : h.data_bank;
  assign s_left = h.cap ? {7'b0, h.cap_words} : h.data_words;

  // INTAKE
  logic [9:0] last_place;       // word place of the last word, counted from bank 0 of the first page
  logic       ends_page1;
  logic       ends_page2;
  logic       has_reads;
  logic       r_tail;
  logic       lookup;

  assign rls_ready = core_ready & table_space & ~(&r_valid);
  assign rls_take = rls_valid & rls_ready;
  assign has_reads = plan_cap | plan_data;
  assign last_place = {8'b0, rls_start_bank} + {1'b0, rls_words} - 10'd1;
  assign ends_page1 = last_place < 10'd8;
  assign ends_page2 = last_place < 10'd12;
  assign r_tail = r_valid[r_head] ? ~r_head : r_head;
  assign r_leave = s_move & ~(h.cap & h.data);
  assign lookup = write_slot & r_valid[r_head] & ~(h.page1_ok & h.page2_ok);

  // A capsule whose data starts in the SQE's last word reads that word once, with the data, so the
  // SQE segment stops a word short. A second read takes slots that full rate needs. Equal banks
  // mean the same word, because the data starts at most three words after the SQE ends.
  logic       cap_shared;
  logic [1:0] cap_reads;

  assign cap_shared = plan_data & (cap_words == 2'd2) & (data_bank == cap_bank + 2'd1);
  assign cap_reads = cap_shared ? 2'd1 : cap_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= '0;
      r_head <= 1'b0;
    end else begin
      if (r_leave) begin
        r_valid[r_head] <= 1'b0;
        r_head <= ~r_head;
      end
      if (rls_take && has_reads)
        r_valid[r_tail] <= 1'b1;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_intake
    always_ff @(posedge clk) begin
      if (rls_take && has_reads && r_tail == 1'(e)) begin
        r[e].cap <= plan_cap;
        r[e].data <= plan_data;
        r[e].first <= rls_first_page;
        r[e].page1 <= rls_last_page;
        r[e].page2 <= rls_last_page;
        r[e].page1_ok <= ends_page1;
        r[e].page2_ok <= ends_page2 | ~((plan_cap & cap_hop) | (plan_data & data_hop));
        r[e].cap_bank <= cap_bank;
        r[e].cap_hop <= cap_hop;
        r[e].cap_words <= cap_reads;
        r[e].data_bank <= data_bank;
        r[e].data_hop <= data_hop;
        r[e].data_words <= data_words;
      end else if (r_head == 1'(e)) begin
        if (s_move)
          r[e].cap <= 1'b0;
        if (lookup && !h.page1_ok) begin
          r[e].page1 <= walk_next;
          r[e].page1_ok <= 1'b1;
        end else if (lookup) begin
          r[e].page2 <= walk_next;
          r[e].page2_ok <= 1'b1;
        end
      end
    end
  end

  // Write slots serve the intake's page reads, read slots refresh the link of x_page.
  assign walk_page = write_slot ? (h.page1_ok ? h.page1 : h.first) : x_page;

  // READ ISSUE
  // A read slot gives every bank with room the earliest word of the stream that it still owes,
  // looking at the next four words of X and of Y. A bank in which X still owes a word serves
  // no word of Y, so each bank gets its words in stream order, while Y fills the banks that X
  // leaves free. Words issued out of turn are marked until the words before them follow.
  logic [3:0] x_use;
  logic [3:0] y_use;
  logic [3:0] x_taken;          // window places of X that are issued
  logic [3:0] y_taken;
  logic [2:0] x_step;           // leading issued places
  logic [2:0] y_step;
  logic       x_done;
  logic       y_done;

  function automatic logic [2:0] leading(logic [3:0] taken);
    if (!taken[0])
      return 3'd0;
    else if (!taken[1])
      return 3'd1;
    else if (!taken[2])
      return 3'd2;
    else if (!taken[3])
      return 3'd3;
    else
      return 3'd4;
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] kx;
      logic [1:0] ky;
      logic       x_owes;
      logic       x_blocks;
      logic       y_owes;
      kx = 2'(b) - x_bank;
      ky = 2'(b) - y_bank;
      x_owes = x_valid & ({7'b0, kx} < x_left) & ~x_mask[kx];
      x_blocks = x_owes | (x_valid & ({7'b0, kx} + 9'd4 < x_left));
      y_owes = y_valid & ({7'b0, ky} < y_left) & ~y_mask[ky] & y_next_ok;
      x_use[b] = write_slot & x_owes & read_space[b];
      y_use[b] = write_slot & y_owes & ~x_blocks & read_space[b];
    end
    for (int k = 0; k < 4; k++) begin
      x_taken[k] = x_mask[k] | x_use[x_bank + 2'(k)] | (9'(k) >= x_left);
      y_taken[k] = y_mask[k] | y_use[y_bank + 2'(k)] | (9'(k) >= y_left);
    end
    x_step = leading(x_taken);
    y_step = leading(y_taken);
    x_done = ~x_valid | ({6'b0, x_step} >= x_left);
    y_done = {6'b0, y_step} >= y_left;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_issue[b] = x_use[b] | y_use[b];
      if (x_use[b])
        read_page[b] = (2'(b) < x_bank) ? x_next : x_page;
      else
        read_page[b] = (2'(b) < y_bank) ? y_next : y_page;
    end
  end

  // SEGMENT STATE
  // Y is never valid without X. When X is done in a read slot, Y moves up and a new segment can
  // enter behind it in the same cycle.
  logic [2:0] x_reach;
  logic [2:0] y_reach;
  logic [3:0] x_mask_after;
  logic [3:0] y_mask_after;
  logic       x_keep;
  logic       y_keep;
  logic       to_x;

  assign x_reach = {1'b0, x_bank} + x_step;
  assign y_reach = {1'b0, y_bank} + y_step;
  assign x_mask_after = x_taken >> x_step;
  assign y_mask_after = y_taken >> y_step;
  assign x_keep = x_valid & ~x_done;
  assign y_keep = write_slot & y_valid & ~y_done;
  assign s_move = s_ready & (~y_valid | (write_slot & ~x_keep));
  assign to_x = ~x_keep & ~y_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
    end else if (write_slot && !x_keep) begin
      x_valid <= y_keep | s_move;
      y_valid <= y_keep & s_move;
    end else if (write_slot) begin
      y_valid <= y_keep | s_move;
    end else begin
      x_valid <= x_valid | s_move;
      y_valid <= y_valid | (x_valid & s_move);
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot && x_keep) begin
      x_left <= x_left - {6'b0, x_step};
      x_bank <= x_reach[1:0];
      x_mask <= x_mask_after;
      if (x_reach[2])
        x_page <= x_next;
    end else if (y_keep) begin
      x_left <= y_left - {6'b0, y_step};
      x_bank <= y_reach[1:0];
      x_mask <= y_mask_after;
      x_page <= y_reach[2] ? y_next : y_page;
      x_next <= y_next;
    end else if (to_x && s_move) begin
      x_page <= s_page;
      x_next <= s_next;
      x_bank <= s_bank;
      x_left <= s_left;
      x_mask <= '0;
    end else if (!write_slot) begin
      x_next <= walk_next;
    end
    if (s_move && !to_x && !(x_keep && y_keep)) begin
      y_page <= s_page;
      y_next <= s_next;
      y_bank <= s_bank;
      y_left <= s_left;
      y_mask <= '0;
      y_next_ok <= 1'b1;
    end else if (x_keep && y_keep) begin
      y_left <= y_left - {6'b0, y_step};
      y_bank <= y_reach[1:0];
      y_mask <= y_mask_after;
      if (y_reach[2]) begin
        y_page <= y_next;
        y_next_ok <= 1'b0;
      end
    end
  end

  // CHECKS
  segment_words : assert property (@(posedge clk) disable iff (rst !== 1'b0) s_move |-> s_left != 9'd0);
  issue_room    : assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_issue & ~read_space) == 4'h0);
  issue_in_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0) read_issue != 4'h0 |-> write_slot);
  y_behind_x    : assert property (@(posedge clk) disable iff (rst !== 1'b0) y_valid |-> x_valid);

endmodule
