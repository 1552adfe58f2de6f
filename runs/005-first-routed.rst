005: first routed pass and whole sign-off run
=============================================

Commit c46986a (RTL of 824e2d4, with the tracker's epoch fence), built from synthesis to GDS
with ``make final THREADS=8``. Synthesis gave 147,237 cells. Every stage after the tree reads
the SS and FF libraries; the SRAM has one typical view at both corners, so every figure that
touches an SRAM pin is an estimate.

Stages
------

=======================  ===========  ===========  ===========  ===========  =========================
stage                    setup SS     hold SS      hold FF      wall time    notes
=======================  ===========  ===========  ===========  ===========  =========================
clock tree and repair    +21.9        +4.0         not read     111 s        SS only, as in run 003
hold (two corners)       +22.3        +32.0        +13.2        81 s         15,086 ps of FF hold TNS
                                                                             before repair
global route and repair  +30.1        +35.6        +14.9        94 s         overflow only within the
                                                                             layer adjustments
detailed route           not timed                              93 s         0 violations after 64
                                                                             iterations at most
ECO on extracted wires   +34.0        +39.3        +9.5         85 s         4,783 hold cells, 6,253
                                                                             cells changed, 11,096 nets
                                                                             routed again, 0 violations
=======================  ===========  ===========  ===========  ===========  =========================

Setup and hold are in ps, func mode, 5% OCV, 30 ps setup and 8 ps hold uncertainty. Before the
ECO the figures rest on estimated wires; the ECO row is on the flow's own extraction.

Three faults of the flow were found and mended on the way:

- The first detailed route stopped at once: 5,736 SRAM pins lay half a track off M4
  (``DRT-0073``). The floorplan now moves each macro row to the nearest height at which the
  pins sit on M4 tracks.
- Fill stopped with ``DPL-0050`` (no filler for the LVT implant): fill and decap now come in
  all three Vt flavours.
- The final stage's timing had no wires, since extraction reached timing only through a
  written and read SPEF. Without wires it read +130.6 ps of setup and -49 ps of hold at FF on
  1,487 SRAM write-data pins; with them, +34.1 ps and -8.9 ps on two endpoints.

Hold cells are the largest repair. Of 14,264 hold cells after the hold stage, 9,707 drive scan
inputs: with 15 ps of margin and 8 ps of uncertainty at FF, almost every chain link between
neighbouring flops needs one. After the ECO the layout holds 23,968 hold cells, 1,969.6 um2 or
6.61% of standard-cell area (the clock report on the routed database).

Clock report on the routed database, on extracted wires:

  clk_all_insertion_ps 376.1   (target 350)
  clk_all_skew_ps 66.5         (target 80)
  clk_srams_skew_ps 53.1
  apb_clk_all_insertion_ps 91.0

The own checks on the final netlist and DEF: SLVT share 4.90% of 189,425 cells; utilization
58.95% of the core (limit 62%); the four-state run kept all nine control outputs known in
every cycle after reset; the scan shift run moved a pattern through all 16 chains with their
listed lengths and inversions.

Whole sign-off run
------------------

``signoff run signoff/sailor_rxv.toml -j 6 --record`` on this layout, with the testbench,
pending list and configuration of c46986a. It ran for 3 hours 18 minutes; the clock audit of each mode,
one port at a time, took about 85 minutes of it, and DRC about 90.

Every check that judges the design passed but four:

- **drc**: 203 markers of M7.W.2 (horizontal M7 wider than 640 nm), for example at (57.08,
  120.39) and (57.08, 125.79), on 214 of the die's 1,066 windows. They lie where the M6
  straps rise to the 1.6 um M9 straps: the via stack passes M7 on a pad as wide as the M9
  strap. 123,049 markers of 14 rules that stock blocks also break are not judged.
- **mutants**: 25 of 30 caught (85% needed), with the testbench of that commit; the survivors
  were 4, 11, 18, 26 and 29.
- **structure**: ``apb_pwdata[31:16]`` unread and not listed.
- **crossings**: 96 crossings between ``clk`` and ``apb_clk`` with no entry (the flags into
  their synchronizers, and the APB request and answer words).

From the run's log::

  PASS  electrical   13 of 13 items passed, 3598 s
  PASS  parasitics   3 of 3 items passed, 3611 s
  OPEN  drc          3 of 4 items passed, 6808 s
          fail rule/M7.W.2: 203 of 'Max. horizontal width of M7 : 640nm' at (57.08, 120.39) in
          sailor_rxv, (57.08, 125.79) in sailor_rxv, (121.88, 141.99) in sailor_rxv and 200 more
  PASS  sdc          21 of 21 items passed, 9939 s
  PASS  goals        2 of 2 items passed, 0 s

The other failures were rows of ``signoff/pending`` written before routing, under which
nothing failed any more. Figures from the run:

=====================================  =======================
figure                                 run 005
=====================================  =======================
setup, func, SS / TT / FF (ps)         +8.8 / +116.8 / +171.1
hold, func, SS / TT / FF (ps)          +39.7 / +23.7 / +14.5
setup, shift, SS (ps)                  +532.0
hold, shift, FF (ps)                   +14.5
IR drop, VDD / VSS                     1.27% / 1.36% (limit 3%)
routing                                0 violations, 2,182,368 um of wire
power at SS, workload run              183.5 mW, of which SRAMs 130.4 (estimate)
clock latency / skew (ps)              324.1 / 67.1 at SS
port skew / clock slew (ps)            36.5 / 37.2
electrical, parasitics, corners        pass
gatesim (synthesized and final)        every run, three random starts and all ones
lvs                                    pass (SRAM as a black box)
equiv, rtl                             pass, with scan_en at 0
=====================================  =======================

The flow's own extraction read +34.0 ps of setup at SS where sign-off read +8.8 ps, so the
flow's figures run about 25 ps optimistic against sign-off's extraction; the ECO's 10 ps hold
margin held (+14.5 ps at FF against +9.5 ps in the flow).

What followed: the testbench, the RTL fixes it called for, the listed crossings and unread
inputs, RTL freeze (run 006), and narrower M9 straps (run 007).
