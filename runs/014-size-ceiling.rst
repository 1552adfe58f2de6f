014: the first whole run after the SQE stage and the shorter admission pipeline
===============================================================================

Run 014 is ``make signoff SIGNOFF_CORES=8`` on a fresh clone of commit 722723b, the first layout
of the RTL with the SQE stage (commits beb7967 and 3c0f9e8) and the decision within 8 cycles
(commit 7012fdb), with ``PENDING_ENTRIES`` at 16. The flow took 8 minutes at 8 threads.
We stopped the sign-off command after 84 minutes, during its routing check, to start the next
run, because the size check had failed and the RTL had to change.

Result
------

Every check that ended passed but one::

    FAIL  size         1 of 2 items passed, 46 s
            fail cells: 1.5503e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +15.6 ps (``dma_ready`` to the east queue counts),
                hold FF +14.9 ps, shift setup SS +348.0 ps
bench           16 of 16 items, every run (capsules at 1000)
coverage        3 of 3 items
mutants         26 of 30 and 19 of 20 caught, as on 3c0f9e8
gatesim         24 of 24 items, both netlists
equiv, rtl      passed
lvs, drc        passed (DRC in the 214 windows drawn)
power, ir       passed
electrical      13 of 13 items
==============  =================================================================

The routing, clocks, constraint and record checks did not end.

Cause and fix
-------------

The SQE stage took ``rxv_stage_out`` from 23,617 to 31,787 cells at synthesis: 512 flip-flops, a
selection of each bank's head word or the one behind it, and a second 64-byte rotator. The design
came to 155,743 cells at synthesis, 155,030 by the size check. Two changes bring it under the
ceiling, each with its own commit:

- ``PENDING_ENTRIES`` from 16 to 12 (commit a7e2fd8). The tracker costs about 680 cells an
  entry. With 11 entries the capsule run still reaches 1000, with 10 it falls to 999 and with 8 to
  995, so 12 is the smallest depth that keeps an entry in hand.
- Synthesis at high effort (commit 98c6645): 149,767 cells against 153,007 at the default effort
  with 12 entries, and the same estimated slack.

A per-byte merge of the SQE's two words ahead of a word-wide rotation was also tried, in place of
the rotation over both words, and gave 144 cells more; it was not kept.

====================================  ==========  ==========  ==========
figure                                16, medium  12, medium  12, high
====================================  ==========  ==========  ==========
cells after synthesis                 155,743     153,007     149,767
size check                            155,030                 149,740
area (um2)                            54,050.3    53,619.2    53,406.2
flow setup WNS after global route     +9.4                    +26.0
====================================  ==========  ==========  ==========

The size check now passes by 260 cells, so an RTL change that adds logic must find its cells.
