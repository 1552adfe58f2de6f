001: first full synthesis and placement
=======================================

Commit d2c4788, the first commit with every unit filled in. Synthesis, floorplan, power grid,
scan swap, global placement, stitching and detailed placement ran in 4 minutes 14 seconds on
8 threads. The flow checks passed in both modes and the placed netlist was proved equal to the
RTL.

Size
----

The design came out at 132,962 cells and 31,722 registers, 2.7 times the planned 50,000 cells
and twice the 16,000 flip-flops of the plan. Standard cells take 19,845 um2 and the 22 macros
30,899 um2.

================  =======  =========  ======  =========
unit              cells    registers  macros  area um2
================  =======  =========  ======  =========
``u_stage``       46,049   13,270     16      29,739
``u_ingress``     44,288   8,252      2       9,263
``u_tracker``     15,483   3,988      0       2,322
``u_admit``       13,061   3,770      4       7,649
``u_regs``        9,537    2,348      0       1,404
``u_sweep``       838      90         0       120
top               3,700    0          0       247
================  =======  =========  ======  =========

About a fifth of the cells (26,715) are inverters. Every flip-flop that can take a scan twin
in this library has only an inverted output, and the registers keep their polarity for the
equivalence proof, so most flip-flops carry an inverter. The 512-bit datapath is registered
at the west input, the skid buffer, the parse stages, the staging write buffer and the read
queues, and each 512-bit register costs about a thousand cells.

The floorplan sizes the core from the netlist at 52% utilization and 1.6:1, which gave
395.17 x 247.05 um against the plan's 350 x 220 um. The outline is not frozen yet.

Timing after placement
----------------------

=====  =========  ===========  ========
mode   setup WNS  setup TNS    hold WNS
=====  =========  ===========  ========
func   -171.0 ps  -190,981 ps  -4.3 ps
shift  +503.8 ps  0            -4.3 ps
=====  =========  ===========  ========

2,801 endpoints fail in func. Most of them end in the release datapath of staging
(``u_stage.u_out``, 2,134 endpoints, -161 ps) and in the ingress parse and digest (about 550
endpoints, down to -146 ps). The worst single path ends at the staging write counter
(``u_stage.u_write.seq_done``, -171 ps). The admission lanes miss by up to 81 ps.

Next
----

The long paths are repipelined in the RTL, unit by unit, before the clock tree is judged.
``PENDING_ENTRIES`` is tried at 8 and 12 against the workload's full rate.
