`timescale 1ns/1ps
module netlist_four_state_tb;

  `include "ports.svh"

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;         // of each output's own clock, after the resets end
  // The run goes past the 256-cycle clearing of the credit table, so the ready outputs are seen rising.
  localparam int RUN_CYCLES = 320;

  sailor_rxv dut (.*);

  // CLOCKS
  initial forever #(CORE_PERIOD / 2) clk = ~clk;
  initial forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // RESET AND RUN
  bit released;
  int failures;

  initial begin
    rst_n = 0;
    apb_rst_n = 0;
    dma_ready = 1;
    cap_ready = 1;
    evt_ready = 1;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    @(negedge clk);
    rst_n = 1;
    apb_rst_n = 1;
    released = 1;
    $display("Resets released at %0.1f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  // CHECKS
  // Before the resets have passed the synchronizers the outputs must still be unknown, or the run did
  // not start from X and proves nothing.
  initial begin
    @(negedge clk);
    if (!$isunknown({core_controls, apb_controls})) begin
      $display("FAIL start: every control output is known before reset, so the run did not start from X");
      failures++;
    end
  end

  // Outputs are sampled on the falling edge of their own clock, away from the rising edge that moves them.
  int core_cycles;
  int core_checked;
  int core_unknown [CORE_CONTROLS];
  real core_first [CORE_CONTROLS];

  always @(negedge clk) begin
    if (released) begin
      core_cycles++;
      if (core_cycles > SETTLE_CYCLES) begin
        core_checked++;
        for (int i = 0; i < CORE_CONTROLS; i++) begin
          if ($isunknown(core_controls[i])) begin
            if (core_unknown[i] == 0)
              core_first[i] = $realtime;
            core_unknown[i]++;
          end
        end
      end
    end
  end

  int apb_cycles;
  int apb_checked;
  int apb_unknown [APB_CONTROLS];
  real apb_first [APB_CONTROLS];

  always @(negedge apb_clk) begin
    if (released) begin
      apb_cycles++;
      if (apb_cycles > SETTLE_CYCLES) begin
        apb_checked++;
        for (int i = 0; i < APB_CONTROLS; i++) begin
          if ($isunknown(apb_controls[i])) begin
            if (apb_unknown[i] == 0)
              apb_first[i] = $realtime;
            apb_unknown[i]++;
          end
        end
      end
    end
  end

  // REPORT
  task automatic line(string name, string clock, int checked, int unknown, real first, logic value);
    if (unknown) begin
      $display("FAIL %s: unknown in %0d of %0d %s cycles, first at %0.1f ns", name, unknown, checked, clock, first);
      failures++;
    end else begin
      $display("PASS %s: known in %0d %s cycles, last %b", name, checked, clock, value);
    end
  endtask

  task automatic report();
    for (int i = 0; i < CORE_CONTROLS; i++)
      line(CORE_CONTROL_NAMES[i], "clk", core_checked, core_unknown[i], core_first[i], core_controls[i]);
    for (int i = 0; i < APB_CONTROLS; i++)
      line(APB_CONTROL_NAMES[i], "apb_clk", apb_checked, apb_unknown[i], apb_first[i], apb_controls[i]);
    if (core_checked < RUN_CYCLES - 2 * SETTLE_CYCLES || apb_checked < 2 * SETTLE_CYCLES) begin
      $display("FAIL run: %0d clk and %0d apb_clk cycles checked", core_checked, apb_checked);
      failures++;
    end
    if (failures)
      $error("Four-state simulation: %0d failures", failures);
    else
      $display("Four-state simulation: %0d control outputs known in every cycle after reset",
               CORE_CONTROLS + APB_CONTROLS);
  endtask

endmodule
