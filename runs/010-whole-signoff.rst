010: a whole sign-off run from a clean checkout
===============================================

Run 010 is ``make signoff SIGNOFF_CORES=6`` on a fresh clone of commit 7bc7efd with an empty build
folder, as one command: synthesis, the flow to the routed database, the GDS merge, the whole
sign-off run in both modes, the project's own checks with their planted faults, and the layout
picture. The flow took 12 minutes at 8 threads and repeated run 009 exactly (the final DEF and
netlist are byte for byte the same), so run 010 judges run 009's layout. The sign-off run took
3 hours 32 minutes with the machine to itself, and its longest parts were the routing check
(12,734 s from the start) and the clock audit at SS in each mode (about 1 hour 45 minutes each, one
thread).

Result
------

Every check that had something to judge passed, except the record check::

    PASS  slack        36 of 36 items passed, 4382 s
    PASS  drc          3 of 3 items passed, 8032 s
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 12734 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sailor_rxv:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sailor_rxv (not signed off): 28 passed; failed: record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The record check failed on its own pending row. The row said that ``runs/signoff.csv`` held run
005's figures, and the run itself wrote its 20 figures there with ``--record``, so nothing was
left under the row. The row is removed and ``runs/signoff.csv`` now holds run 010. Not
applicable: frozen (the configuration freezes no view), antenna (the kit has no antenna rules),
rebuilt (no rebuilt view is listed), levels (no macro is a hardened block) and faults (no fault
is listed).

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +48.8 ps, hold FF +8.6 ps, shift setup SS +464.3 ps
clocks          port skew 20.0 ps at SS (limit 50), clock slew 36.1 ps (limit 60)
electrical      no slew or capacitance over its limit; worst slew 228 ps of 320
coverage        98.5% of lines, 98.1% of branches
mutants         27 of 30, and 19 of 20 in control logic
gatesim         all 12 runs on the synthesized and final netlists, four starts
power           187.2 mW at SS on the workload run (estimate: SRAM power is the
                stated 3 mW each)
ir              VDD 1.56%, VSS 1.51% (estimate, same basis)
drc             0 markers in 214 of 1,066 windows; 118,095 markers in 14 rules
                that stock blocks break too are not judged
routing         0 opens in 190,015 nets, 0 shorts, 0 violations, nothing above M7
lvs             passed; metal and vias traced to the cells' pins (the kit has no
                LVS deck)
==============  =================================================================

The project's own checks passed on the same build, and each caught its planted fault: insertion
delay 345.8 ps at SS without derate (363.1 with it), skew 41.9 ps, 20,952 hold cells (5.68% of
cell area), SLVT 5.12% of 185,882 cells, utilization 58.72%, no control output unknown after
reset, and all 16 scan chains shifting on the final netlist. The layout picture is the same
image as run 009's.

What is left
------------

- The run was made on the bench of 7bc7efd. The capsule and banks runs have since gained
  full-rate phases that fail on this RTL (records ``capsule-rate.rst`` and ``lane-rate.rst``).
  On the current commit the bench, coverage, mutant and netlist-simulation checks therefore
  stand open in ``signoff/pending``, and a whole run can end OPEN at best.
- DRC judges the windows the command draws, not the whole die.
