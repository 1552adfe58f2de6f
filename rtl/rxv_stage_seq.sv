// Release intake and read issue: walks each released PDU's page chain in the read slots.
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
  input  logic            rls_pages,        // the PDU holds pages
  output logic            rls_done,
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

  // PAGES
  output logic [7:0]      walk_page,
  input  logic [7:0]      walk_next,
  output logic            ret_valid,
  output logic [7:0]      ret_first,
  output logic [7:0]      ret_last,

  // READ SLOTS
  input  logic [3:0]      read_space,
  output logic [3:0]      read_issue,
  output logic [3:0][7:0] read_page
);

  // ACCEPTED RELEASE
  logic       s0_valid;
  logic       s0_cap;
  logic       s0_data;
  logic [7:0] s0_first;
  logic [7:0] s0_last;
  logic       s0_pages;
  logic [1:0] s0_cap_bank;
  logic       s0_cap_hop;
  logic [1:0] s0_cap_words;
  logic [1:0] s0_data_bank;
  logic       s0_data_hop;
  logic [8:0] s0_data_words;

  // RELEASE BEING READ
  logic       s1_valid;
  logic       s1_more;          // the data follows the SQE
  logic [8:0] s1_left;          // words of the segment still to read
  logic [1:0] s1_bank;
  logic [7:0] s1_page;
  logic [7:0] s1_next;          // link of s1_page, refreshed in every read slot
  logic [7:0] s1_first;
  logic [7:0] s1_first_next;
  logic [7:0] s1_last;
  logic       s1_pages;
  logic [1:0] s1_data_bank;
  logic       s1_data_hop;
  logic [8:0] s1_data_words;

  // INTAKE
  assign rls_ready = core_ready & ~s0_valid & table_space;
  assign rls_take = rls_valid & rls_ready;

  always_ff @(posedge clk) begin
    if (rls_take) begin
      s0_cap <= plan_cap;
      s0_data <= plan_data;
      s0_first <= rls_first_page;
      s0_last <= rls_last_page;
      s0_pages <= rls_pages;
      s0_cap_bank <= cap_bank;
      s0_cap_hop <= cap_hop;
      s0_cap_words <= cap_words;
      s0_data_bank <= data_bank;
      s0_data_hop <= data_hop;
      s0_data_words <= data_words;
    end
  end

  // READ ISSUE
  // Each read slot serves one segment, up to one word in every bank with room for it.
  logic       decide;
  logic [3:0] word_ok;
  logic [2:0] issue_count;
  logic [8:0] left_after;
  logic [2:0] place_after;
  logic       segment_done;
  logic       s1_finish;
  logic       segment_switch;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] bank;
      bank = s1_bank + 2'(k);
      word_ok[k] = (s1_left > 9'(k)) & read_space[bank];
    end
    if (!word_ok[0])
      issue_count = 3'd0;
    else if (!word_ok[1])
      issue_count = 3'd1;
    else if (!word_ok[2])
      issue_count = 3'd2;
    else if (!word_ok[3])
      issue_count = 3'd3;
    else
      issue_count = 3'd4;
  end

  assign decide = write_slot & s1_valid;
  assign left_after = s1_left - {6'b0, issue_count};
  assign place_after = {1'b0, s1_bank} + issue_count;
  assign segment_done = decide & (left_after == 9'd0);
  assign s1_finish = segment_done & ~s1_more;
  assign segment_switch = segment_done & s1_more;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - s1_bank;
      read_issue[b] = decide & ({1'b0, offset} < issue_count);
      read_page[b] = (2'(b) < s1_bank) ? s1_next : s1_page;
    end
  end

  // HANDOVER AND RETURN
  // A release with nothing to read returns its pages at once, in a cycle when the issuing one does not.
  logic s0_quick;
  logic s0_move;

  assign s0_quick = s0_valid & ~(s0_cap | s0_data) & ~s1_finish;
  assign s0_move = s0_valid & (s0_cap | s0_data) & write_slot & (~s1_valid | s1_finish);
  assign walk_page = write_slot ? s0_first : s1_page;
  assign ret_valid = (s1_finish & s1_pages) | (s0_quick & s0_pages);
  assign ret_first = s1_finish ? s1_first : s0_first;
  assign ret_last = s1_finish ? s1_last : s0_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      rls_done <= 1'b0;
    end else begin
      if (rls_take)
        s0_valid <= 1'b1;
      else if (s0_move || s0_quick)
        s0_valid <= 1'b0;
      if (s0_move)
        s1_valid <= 1'b1;
      else if (s1_finish)
        s1_valid <= 1'b0;
      rls_done <= s1_finish | s0_quick;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_move) begin
      s1_more <= s0_cap & s0_data;
      s1_left <= s0_cap ? {7'b0, s0_cap_words} : s0_data_words;
      s1_bank <= s0_cap ? s0_cap_bank : s0_data_bank;
      s1_page <= (s0_cap ? s0_cap_hop : s0_data_hop) ? walk_next : s0_first;
      s1_first <= s0_first;
      s1_first_next <= walk_next;
      s1_last <= s0_last;
      s1_pages <= s0_pages;
      s1_data_bank <= s0_data_bank;
      s1_data_hop <= s0_data_hop;
      s1_data_words <= s0_data_words;
    end else if (segment_switch) begin
      s1_more <= 1'b0;
      s1_left <= s1_data_words;
      s1_bank <= s1_data_bank;
      s1_page <= s1_data_hop ? s1_first_next : s1_first;
    end else if (decide) begin
      s1_left <= left_after;
      s1_bank <= place_after[1:0];
      if (place_after[2])
        s1_page <= s1_next;
    end
    if (!write_slot)
      s1_next <= walk_next;
  end

  // CHECKS
  segment_words : assert property (@(posedge clk) disable iff (rst) s0_move |-> (s0_cap ? s0_cap_words != 2'd0 : s0_data_words != 9'd0));

endmodule
