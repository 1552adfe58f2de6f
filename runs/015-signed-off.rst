015: the whole sign-off after the size fix
==========================================

Run 015 is ``make signoff SIGNOFF_CORES=10`` on a fresh clone of commit 7b6631d with an empty
build folder: the SQE stage, the decision within 8 cycles, 12 tracker entries and synthesis at
high effort. The flow took 9 minutes at 8 threads and the whole command 2 h 11 min, most of it
the clock audit of each mode at SS and the routing check.

Result
------

::

    PASS  size         2 of 2 items passed, 75 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  slack        36 of 36 items passed, 2384 s
    PASS  gatesim      24 of 24 items passed, 2736 s
    PASS  mutants      2 of 2 items passed, 2962 s
    PASS  drc          3 of 3 items passed, 3014 s
    PASS  clocks       16 of 16 items passed, 6445 s
    PASS  routing      6 of 6 items passed, 7220 s
    SIGNOFF PASS sailor_rxv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +43.2 ps (``dma_ready`` to the east queue counts),
                FF +183.8, TT +133.4; hold FF +13.9 ps, SS +36.5, TT +23.0;
                shift setup SS +317.5 ps, hold FF +13.9
clocks          port skew 26.4 ps (limit 50), clock slew 40.6 ps (limit 60)
electrical      13 of 13 items; every port buffered
size            149,745 cells (ceiling 150,000)
power           189.2 mW at SS on the workload run, 131.6 mW of it the SRAMs (estimate)
ir              VDD 1.53%, VSS 1.55% (estimate)
drc             0 markers in 214 of 1,066 windows; 119,702 markers in 15 rules that
                stock blocks break too are not judged
routing         0 opens, shorts and router violations; 2.28 m of wire, 2,302,208 vias
lvs, equiv      passed on the layout after the ECO
gatesim         24 of 24 items, every run on the synthesis and routed netlists
bench           16 of 16 items, every run; teardown_cycles 596, every rate figure
                1000; rtl_simulation_s 37.0
coverage        98.8% of lines, 98.4% of branches
mutants         26 of 30 caught (one equivalent), 20 of 20 in control
own checks      insertion 332.4 ps (349.0 derated), skew 40.8 ps (SRAM pins 14.9),
                17,589 repair hold cells (4.68% of cell area) besides the ECO's 7,
                SLVT 10,889 of 188,403 cells (5.78%), utilization 59.21%,
                four-state and scan shift simulations pass, decision latency 8 in
                its seven cases, every planted fault caught
==============  =================================================================

The flow's own timing of the routed layout read setup +41.7 ps at SS and hold +15.1 ps at FF;
the ECO put 7 buffers in front of input registers with less than 20 ps of hold at FF.

Surviving mutants
-----------------

Four mutants of the sign-off draw survive. Three cannot change a port:

- 5 (``rxv_stage_pages``, the select of ``kept_page[2]``): with two pages taken the kept count is
  at most 2, so slot 2 is past the ready count after that cycle and is never offered or taken;
  a take of page 1 alone never happens (the parse asserts it).
- 18 (``rxv_tracker_decisions``, ``kept_conn``): the changed input is selected only while the
  later-decision queue holds an entry. The ingress holds each header record until every
  completion record ahead of it has been taken, so a connection is never more than one decision
  ahead and that queue never fills; a probe saw it empty in all twelve runs.
- 29 (``rxv_lane_scan``, lane 35): the threshold differs only for ``keep_hi`` of 32 to 35, where
  the lane's only changed fact is its header digest flag, which reaches a record only when the
  record is pushed, and that needs ``keep_hi`` of 58 or more.

The fourth, 30 (``rxv_tracker``, ``entry_fenced`` loaded with 0 as the entries move up on a
retirement), is new in this draw, which changed with the tracker's depth. It would lose a fenced
mark of an entry that moves up, and no run shows it yet; it needs a better test. Mutants 8 and
97 survived on 3c0f9e8 and are caught since commit 7b6631d.

After the run
-------------

The review of the shorter admission pipeline (commit bbf585c) added two backpressure cases and a
slot phase to the latency check, which then reads 9 in two of its nine cases, and a bench run of
its own for the order of R2Ts and headers on one tag, which fails (design review A6 and A7). The
RTL did not change. A partial run of the sign-off command on bbf585c, with run 015's synthesis
netlist and layout (``--only lock,design,bench,coverage,mutants,gatesim``), passed all six checks
in 40 minutes: the bench (16 of 16 items, ``rtl_simulation_s`` 36.2), coverage (98.8% of lines
and 98.4% of branches), the netlist simulations (24 of 24 items) and mutants (26 of 30, the same
four survivors, and 20 of 20 in control).
