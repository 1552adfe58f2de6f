module decision_latency_probe (
  input logic       clk,
  input logic       watch,
  input longint     cycle,
  input logic       decision_valid,
  input logic [7:0] decision_conn,
  input logic [3:0] decision_reason
);

  import rxv_ref_model::reason_name;

  longint decided[int];   // by index into the bench's latency_cases
  int     reason[int];
  bit     watching = 0;

  always @(posedge clk) begin
    // WINDOW START
    if (watch && !watching) begin
      decided.delete();
      reason.delete();
    end

    // DECISIONS
    // The oldest case of the connection still without a decision takes it, which is the order in
    // which the tracker pairs decisions with PDUs.
    if (watch && decision_valid === 1'b1) begin
      int found;
      found = -1;
      foreach (sailor_rxv_tb.latency_cases[i])
        if (found < 0 && sailor_rxv_tb.latency_cases[i].conn == int'(decision_conn) && !decided.exists(i))
          found = i;
      if (found < 0) begin
        $display("LATENCY error cycle %0d: decision for connection %0d, which has no PDU waiting for one",
                 cycle, decision_conn);
      end else begin
        decided[found] = cycle;
        reason[found] = int'(decision_reason);
      end
    end

    // WINDOW END
    if (!watch && watching) begin
      foreach (sailor_rxv_tb.latency_cases[i])
        $display("LATENCY case %0d conn %0d measured %0d taken %0d decided %0d reason %s label %s", i,
                 sailor_rxv_tb.latency_cases[i].conn, sailor_rxv_tb.latency_cases[i].measured,
                 sailor_rxv_tb.latency_cases[i].taken, decided.exists(i) ? decided[i] : -1,
                 reason.exists(i) ? reason_name(reason[i]) : "NONE", sailor_rxv_tb.latency_cases[i].label);
      $display("LATENCY cases %0d", sailor_rxv_tb.latency_cases.size());
    end
    watching = watch;
  end

endmodule

bind sailor_rxv_tb decision_latency_probe decision_probe (
  .clk             (clk),
  .watch           (latency_watch),
  .cycle           (cycle),
  .decision_valid  (dut.u_admit.dec_valid),
  .decision_conn   (dut.u_admit.dec.conn),
  .decision_reason (dut.u_admit.dec.reason)
);
