Runs
====

One row for each run that reached a stage worth recording. Timing is at SS with 5% OCV and
30 ps setup uncertainty; before the clock tree, clocks are ideal and wires are estimated from
placement. Routed runs give the sign-off command's own figures, on its extraction, with hold at
FF. Area is standard-cell area from synthesis, macros excluded. The sign-off command writes the
figures of a whole run to ``signoff.csv`` (``make signoff-run``, with ``--record``); the file
holds run 019.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - func WNS (ps)
     - func TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 001
     - d2c4788
     - detailed placement
     - -171.0
     - -190,981
     - -4.3
     - not routed
     - not routed
     - 132,962
     - 19,845
     - ``001-first-synthesis.rst``
   * - cts-trial
     - e33a45f and repipelining in progress
     - clock tree, setup and hold repair at SS
     - +23.4
     - 0
     - +10.6
     - not routed
     - not routed
     - 136,608
     - not recorded
     - ``cts-trial.rst``
   * - 002
     - 960f7aa
     - detailed placement
     - +2.9
     - 0
     - -2.3
     - not routed
     - not routed
     - 145,165
     - 22,418
     - ``002-repipelined.rst``
   * - 003
     - 960f7aa
     - clock tree, setup and hold repair at SS
     - +27.6
     - 0
     - +6.9 (SS)
     - not routed
     - not routed
     - 145,165 before the tree
     - 27,784 after the tree
     - ``003-clock-tree.rst``
   * - 004
     - 2d1d261 (returned by a11eecf)
     - detailed placement
     - -176.0
     - -2,840
     - -7.5
     - not routed
     - not routed
     - 142,850
     - 22,216
     - ``004-ingress-split.rst``
   * - 005
     - c46986a
     - routed, GDS, whole sign-off run
     - +8.8
     - 0
     - +14.5 (FF)
     - none past the adjustments
     - 0 router; 203 DRC (M7.W.2)
     - 147,237
     - 21,955
     - ``005-first-routed.rst``
   * - 006
     - 7e21bf2 (frozen)
     - routed, GDS; whole sign-off run stopped for memory
     - +28.3 (flow)
     - 0
     - +14.2 (FF, flow)
     - none past the adjustments
     - 0 router; not judged
     - 145,888
     - 21,869
     - ``006-frozen.rst``
   * - 007
     - 5fad358 (frozen)
     - routed, GDS, sign-off in part
     - +53.5
     - 0
     - +8.8 (FF)
     - none past the adjustments
     - 0 router; no M7.W.2 in 66 windows
     - 145,888
     - 21,869
     - ``006-frozen.rst``
   * - 008
     - d39b527 (frozen)
     - ``make signoff`` from a clean checkout; whole run stopped for time
     - as run 007
     - 0
     - as run 007
     - none past the adjustments
     - 0 router; DRC stopped at 49 of 214 windows
     - 145,888
     - 21,869
     - ``008-make-signoff.rst``
   * - 009
     - 0aedbf2 (frozen)
     - routed, GDS, sign-off in part
     - +48.8
     - 0
     - +8.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 145,888
     - 21,869
     - ``009-express-clock.rst``
   * - 010
     - 7bc7efd (frozen)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +48.8
     - 0
     - +8.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 145,888
     - 21,869
     - ``010-whole-signoff.rst``
   * - 011
     - 89c07f3 (two post-freeze RTL changes)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +63.2
     - 0
     - -0.16 (FF, 2 input paths)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 144,427
     - 22,405.9 (synthesis total less the 22 macros)
     - ``011-post-freeze-changes.rst``
   * - 011e
     - 6c272be (ECO stage on run 011's routed database)
     - ECO, GDS, sign-off in part
     - +63.2
     - 0
     - -0.15 (FF, same input path)
     - none past the adjustments
     - 0 router; DRC not judged again; electrical passed
     - 144,427 plus 9 ECO buffers
     - as run 011
     - ``011-post-freeze-changes.rst``
   * - 012
     - 516d922 (RTL of 89c07f3; ECO times input hold with one corner)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +63.2
     - 0
     - +10.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 144,427
     - 22,405.9 (synthesis total less the 22 macros)
     - ``012-input-hold.rst``
   * - 013
     - 9180075 (RTL with the parse fix and the ingress change)
     - ``make final`` at 8 threads; the sign-off command's slack and electrical checks only
     - +36.8
     - 0
     - +15.0 (FF)
     - none past the adjustments
     - 0 router; DRC not judged; electrical passed
     - 147,760
     - 22,655.0 (synthesis total less the 22 macros)
     - ``lane-rate.rst``, last section
   * - capsule follow-up
     - 3c0f9e8 (the SQE stage)
     - ``make final`` at 8 threads; the sign-off command's slack, electrical, gatesim, coverage and
       mutants checks only
     - +39.2
     - 0
     - +14.4 (FF)
     - none past the adjustments
     - 0 router; DRC not judged; electrical and netlist runs passed
     - 155,796
     - 23,942.3 (synthesis total less the 22 macros)
     - ``capsule-rate.rst``, last section
   * - 014
     - 722723b (the SQE stage, the decision within 8 cycles, 16 tracker entries)
     - ``make signoff`` from a clean checkout, stopped in the routing check after 84 minutes;
       size failed at 155,030 cells
     - +15.6
     - 0
     - +14.9 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 155,743
     - 23,779.6 (synthesis total less the 22 macros)
     - ``014-size-ceiling.rst``
   * - 015
     - 7b6631d (12 tracker entries, synthesis at high effort)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +43.2
     - 0
     - +13.9 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 149,767
     - 23,135.5 (synthesis total less the 22 macros)
     - ``015-signed-off.rst``
   * - 016
     - c704af5 (R2Ts and headers in port order)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +23.2
     - 0
     - +15.3 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the 214 windows drawn
     - 149,439
     - 22,552.0 (synthesis total less the 22 macros)
     - ``016-r2t-order.rst``
   * - 017
     - 064c1af (capsule shared word, STATUS wait, hand-off views)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +46.5
     - 0
     - +14.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the windows drawn
     - 150,072
     - 22,626.7 (synthesis total less the 22 macros)
     - ``017-capsule-rate.rst``
   * - 018
     - 68744c8 (padded H2C data, PLEN to 16,640, clock tree, reference model)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +27.3
     - 0
     - +12.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the windows drawn
     - 149,236
     - 22,408.8 (synthesis total less the 22 macros)
     - ``018-padded-data.rst``
   * - 019
     - 7fc587b (run 018's RTL and layout; bench with 16 tracker entries)
     - ``make signoff`` from a clean checkout; whole sign-off run in both modes
     - +27.3
     - 0
     - +12.6 (FF)
     - none past the adjustments
     - 0 router; 0 DRC in the windows drawn
     - 149,236
     - 22,408.8 (synthesis total less the 22 macros)
     - ``019-tracker-entries.rst``

Two records measure the block's throughput on the frozen RTL rather than a layout:
``capsule-rate.rst`` (command capsules at full rate) and ``lane-rate.rst`` (H2C data at every
start lane). ``decision-latency.rst`` brings the admission decision within 8 cycles, with
synthesis and placement only.
