// Event queue of the north event port, fed by three sources in fixed priority.
module rxv_event_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SOURCES, HIGHEST PRIORITY FIRST
  input  logic        ev_td_valid,
  output logic        ev_td_ready,
  input  logic [63:0] ev_td_data,
  input  logic        ev_fault_valid,
  output logic        ev_fault_ready,
  input  logic [63:0] ev_fault_data,
  input  logic        ev_pdu_valid,
  output logic        ev_pdu_ready,
  input  logic [63:0] ev_pdu_data,

  // NORTH EVENT PORT
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][63:0] entry;
  logic [ENTRIES-1:0] entry_clk;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] fill;
  logic full;
  logic push;
  logic pop;
  logic [63:0] push_data;
  logic output_clk;

  // SOURCE SELECT
  assign full = fill == 3'(ENTRIES);
  assign ev_td_ready = !full;
  assign ev_fault_ready = !full && !ev_td_valid;
  assign ev_pdu_ready = !full && !ev_td_valid && !ev_fault_valid;
  assign push = !full && (ev_td_valid || ev_fault_valid || ev_pdu_valid);

  always_comb begin
    if (ev_td_valid) begin
      push_data = ev_td_data;
    end else if (ev_fault_valid) begin
      push_data = ev_fault_data;
    end else begin
      push_data = ev_pdu_data;
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    rxv_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && write_slot == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (entry_clk[slot])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clk[slot]) begin
      word <= push_data;
    end

    assign entry[slot] = word;
  end

  // POINTERS
  // evt_ready enables the output register directly, because a registered copy
  // would halve the event rate.
  assign pop = fill != 3'd0 && (!evt_valid || evt_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
    end else if (push) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
    end else if (pop) begin
      read_slot <= read_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (push && !pop) begin
      fill <= fill + 3'd1;
    end else if (pop && !push) begin
      fill <= fill - 3'd1;
    end
  end

  // OUTPUT REGISTER
  rxv_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (pop || rst),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      evt_data <= '0;
    end else begin
      evt_data <= entry[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else if (pop) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) fill <= 3'(ENTRIES))
    else $error("event queue overfilled");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && evt_valid && !evt_ready |=> evt_valid && $stable(evt_data))
    else $error("event dropped or changed before it was taken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && ev_td_valid && !ev_td_ready |=> ev_td_valid && $stable(ev_td_data))
    else $error("teardown event source did not hold");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && ev_fault_valid && !ev_fault_ready |=> ev_fault_valid && $stable(ev_fault_data))
    else $error("fault event source did not hold");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && ev_pdu_valid && !ev_pdu_ready |=> ev_pdu_valid && $stable(ev_pdu_data))
    else $error("PDU event source did not hold");

endmodule
