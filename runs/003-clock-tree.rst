003: clock tree on the repipelined design
=========================================

Commit 960f7aa, the placed design of run 002, through ``make cts clock-report THREADS=6``
(2 minutes 2 seconds for the tree stage). The tree is the trunk of the clock trial
(``cts-trial.rst``), unchanged, on the new netlist. Wires are estimated from the placement;
nothing is routed, and SRAM timing rests on the typical-only view, so these are estimates.

From ``build/flow/clock_report.txt``::

  clk_srams_skew_ps 18.4
  clk_all_sinks 37275
  clk_all_insertion_ps 338.5
  clk_all_skew_ps 45.5
  clk_buffers 2732
  clk_gates 258
  hold_area_pct 0.38

=====================================  ===========  ======
figure                                 run 003      target
=====================================  ===========  ======
insertion, flops and SRAM pins (ps)    338.5        350
skew, flops and SRAM pins (ps)         45.5         80
skew, SRAM clock pins alone (ps)       18.4
hold cells, share of cell area         0.38%        10%
func setup WNS after the tree (ps)     -269.8
func setup WNS after repair (ps)       +27.6
func hold WNS after repair, SS (ps)    +6.9
=====================================  ===========  ======

Hold is repaired at SS only. The flow reads no fast-corner library yet, so hold at FF, which
the clock trial read at -17.8 ps, is still open, and so is the port skew that sign-off judges.
