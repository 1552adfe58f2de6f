`timescale 1ns/1ps
module netlist_scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int WINDOW = 64;               // cycles compared after the longest chain has filled
  localparam int SHIFTS = LONGEST_CHAIN + CHAINS + WINDOW;
  localparam int CLOCKS = 2;
  localparam string CLOCK_NAMES [CLOCKS] = '{"clk", "apb_clk"};

  sailor_rxv dut (.*);

  // Each chain gets seven ones and a zero, then 0011 repeated. The marker starts one cycle later
  // on each chain, so a chain that comes out on the wrong scan_out is seen too.
  function automatic logic stream(int chain, int shift);
    int step;
    step = shift - chain;
    if (step < 0)
      return 0;
    if (step < 7)
      return 1;
    if (step == 7)
      return 0;
    return ((step - 8) % 4) >= 2;
  endfunction

  // SHIFT
  // One clock at a time pulses while the other rests, so each chain must shift on its listed clock
  // alone. Inputs change and outputs are sampled on the falling edge.
  logic [CHAINS-1:0] seen [CLOCKS][SHIFTS];

  initial begin
    scan_en = 1;
    rst_n = 1;
    apb_rst_n = 1;
    for (int pass = 0; pass < CLOCKS; pass++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream(chain, shift);
        #(SHIFT_PERIOD / 2);
        if (pass == 0)
          clk = 1;
        else
          apb_clk = 1;
        #(SHIFT_PERIOD / 2);
        clk = 0;
        apb_clk = 0;
        seen[pass][shift] = scan_out;
      end
    end
    report();
    $finish;
  end

  // CHECK
  // The input of shift s comes out in the sample of shift s + length - 1, after length rising edges.
  function automatic bit shows_stream(int pass, int chain, int length, bit inverts);
    for (int shift = length - 1; shift < SHIFTS; shift++)
      if (seen[pass][shift][chain] !== (stream(chain, shift - length + 1) ^ inverts))
        return 0;
    return 1;
  endfunction

  task automatic report();
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int pass;
      int found;
      bit found_inverts;
      pass = -1;
      for (int clock = 0; clock < CLOCKS; clock++)
        if (CLOCK_NAMES[clock] == CHAIN_CLOCKS[chain])
          pass = clock;
      found = -1;
      for (int length = 1; pass >= 0 && length <= SHIFTS - WINDOW && found < 0; length++) begin
        for (int inverts = 0; inverts < 2 && found < 0; inverts++) begin
          if (shows_stream(pass, chain, length, inverts)) begin
            found = length;
            found_inverts = inverts;
          end
        end
      end
      if (found == CHAIN_FLOPS[chain] && found_inverts == CHAIN_INVERTS[chain]) begin
        $display("PASS chain %0d: %0d flops on %s, inverting %0d", chain, found, CHAIN_CLOCKS[chain], found_inverts);
      end else begin
        failures++;
        if (pass < 0)
          $display("FAIL chain %0d: %s is not a clock that the testbench drives", chain, CHAIN_CLOCKS[chain]);
        else if (found < 0)
          $display("FAIL chain %0d: the pattern never came out whole on %s; expected %0d flops, inverting %0d",
                   chain, CHAIN_CLOCKS[chain], CHAIN_FLOPS[chain], CHAIN_INVERTS[chain]);
        else
          $display("FAIL chain %0d: %0d flops, inverting %0d; expected %0d flops on %s, inverting %0d",
                   chain, found, found_inverts, CHAIN_FLOPS[chain], CHAIN_CLOCKS[chain], CHAIN_INVERTS[chain]);
      end
    end
    if (failures)
      $error("Scan shift simulation: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("Scan shift simulation: %0d chains shift with their listed clock, length and inversion in %0d cycles a clock",
               CHAINS, SHIFTS);
  endtask

endmodule
