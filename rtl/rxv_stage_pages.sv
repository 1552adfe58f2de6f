// Staging page allocator: free list, link table and the ready pages on offer.
module rxv_stage_pages
  import rxv_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // TAKES FROM INGRESS
  output logic [3:0]      pg_avail,
  output logic [3:0][7:0] pg_page,
  input  logic [1:0]      pg_take,
  input  logic [1:0]      pg_link_valid,
  input  logic [1:0][7:0] pg_link_from,

  // CHAIN RETURN
  input  logic            ret_valid,
  input  logic [7:0]      ret_first,
  input  logic [7:0]      ret_last,

  // CHAIN WALK
  input  logic [7:0]      walk_page,
  output logic [7:0]      walk_next
);

  logic [PAGES-1:0][7:0] link;
  logic [8:0]            fresh;         // pages from here up were never taken
  logic [7:0]            head;
  logic [7:0]            tail;
  logic                  list_valid;
  logic [3:0][7:0]       ready_page;
  logic [2:0]            ready_count;

  // TAKE AND CLOSE THE GAP
  logic [3:0][7:0] kept_page;
  logic [2:0]      kept_count;

  always_comb begin
    kept_page = ready_page;
    kept_count = ready_count;
    case (pg_take)
      2'b01: begin
        kept_page[0] = ready_page[1];
        kept_page[1] = ready_page[2];
        kept_page[2] = ready_page[3];
        kept_count = ready_count - 3'd1;
      end
      2'b10: begin
        kept_page[1] = ready_page[2];
        kept_page[2] = ready_page[3];
        kept_count = ready_count - 3'd1;
      end
      2'b11: begin
        kept_page[0] = ready_page[2];
        kept_page[1] = ready_page[3];
        kept_count = ready_count - 3'd2;
      end
      default: begin
      end
    endcase
  end

  // REFILL, ONE PAGE A CYCLE
  // The refill looks only at the registered count, so the take inputs stay off the link read.
  logic       pop_fresh;
  logic       pop_list;
  logic       pop;
  logic [7:0] pop_page;
  logic       list_ends;
  logic       list_empty_after;
  logic       append;

  assign pop_fresh = (ready_count != 3'd4) & ~fresh[8];
  assign pop_list = (ready_count != 3'd4) & fresh[8] & list_valid;
  assign pop = pop_fresh | pop_list;
  assign pop_page = pop_fresh ? fresh[7:0] : head;
  assign list_ends = pop_list & (head == tail);
  assign list_empty_after = ~list_valid | list_ends;
  assign append = ret_valid & ~list_empty_after;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && kept_count == 3'(i))
        ready_page[i] <= pop_page;
      else
        ready_page[i] <= kept_page[i];
    end
  end

  // FREE LIST
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
      ready_count <= '0;
      list_valid <= 1'b0;
    end else begin
      if (pop_fresh)
        fresh <= fresh + 9'd1;
      ready_count <= kept_count + {2'b0, pop};
      if (ret_valid)
        list_valid <= 1'b1;
      else if (list_ends)
        list_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && list_empty_after) begin
      head <= ret_first;
      tail <= ret_last;
    end else begin
      if (pop_list)
        head <= link[head];
      if (ret_valid)
        tail <= ret_last;
    end
  end

  // LINK TABLE
  // The ingress's links are written a cycle late from local registers, to keep its page numbers
  // off the 256-way write select. Nothing reads a link that young: the linked page belongs to a
  // PDU that is still open. The three writes never meet on one page: the ingress links pages it
  // owns, the return links the free tail.
  logic [1:0]      link_valid;
  logic [1:0][7:0] link_from;
  logic [1:0][7:0] link_to;

  always_ff @(posedge clk) begin
    if (rst)
      link_valid <= '0;
    else
      link_valid <= pg_link_valid;
  end

  always_ff @(posedge clk) begin
    link_from <= pg_link_from;
    link_to <= ready_page[1:0];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAGES; p++) begin
      if (link_valid[0] && link_from[0] == 8'(p))
        link[p] <= link_to[0];
      else if (link_valid[1] && link_from[1] == 8'(p))
        link[p] <= link_to[1];
      else if (append && tail == 8'(p))
        link[p] <= ret_first;
    end
  end

  assign walk_next = link[walk_page];

  // PAGES ON OFFER
  // All four are shown, because the ingress sees its own takes a cycle late.
  for (genvar i = 0; i < 4; i++) begin : g_offer
    assign pg_avail[i] = ready_count > 3'(i);
    assign pg_page[i] = ready_page[i];
  end

  // CHECKS
  take_needs_page0 : assert property (@(posedge clk) disable iff (rst !== 1'b0) pg_take[0] |-> pg_avail[0]);
  take_needs_page1 : assert property (@(posedge clk) disable iff (rst !== 1'b0) pg_take[1] |-> pg_avail[1]);
  link_needs_take0 : assert property (@(posedge clk) disable iff (rst !== 1'b0) pg_link_valid[0] |-> pg_take[0]);
  link_needs_take1 : assert property (@(posedge clk) disable iff (rst !== 1'b0) pg_link_valid[1] |-> pg_take[1]);
  link_distinct    : assert property (@(posedge clk) disable iff (rst !== 1'b0) &pg_link_valid |-> pg_link_from[0] != pg_link_from[1]);

endmodule
