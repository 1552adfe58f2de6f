019: the bench with 16 tracker entries, and the capacity with every output held
===============================================================================

Run 019 is ``make signoff SIGNOFF_CORES=10`` on a fresh clone of commit 7fc587b, whose RTL,
constraints and layout scripts are those of run 018 (commit 68744c8). It ended ``SIGNOFF PASS``, and every project check passed but the
decision latency check, so the block is not signed off. ``make final`` (the flow) took 10
minutes at 8 threads beforehand in the same clone, and ``make signoff`` 2 h 25 min.

The second bench build
----------------------

The tracker's entry count is a parameter, which the plan accepts from 8 to 20. The sign-off bench
may not set a parameter, and the sign-off command's mutant check elaborates the block as the RTL
sets it (12). A bench build that set the count through the command's extra bench failed there
("Parameter not found: 'PENDING_ENTRIES'", against the mutated design). The bench's instance
therefore takes the count from the define ``RXV_TB_PENDING_ENTRIES`` when one is given, and
``make bench-entries`` runs the backpressure run with 16 entries in the simulator, outside the
sign-off bench. CI and ``make signoff`` run it, and ``make bench-entries-fails`` plants a
tracker count one bit short (``$clog2(N + 0)``). At 12 entries that copy equals the RTL; at 16 the
tracker never takes a record, and the run ends with the watchdog and ``BENCH FAIL``. The sign-off
command's fault check plants the same copy and runs ``make bench-entries`` on it.

Capacity with every output held
-------------------------------

With ``dma_ready``, ``cap_ready`` and ``evt_ready`` low, connection 12 (no digests) sends 60 H2C
data PDUs from lane 0 in segments of 2 to 6 beats, and the bench counts the complete PDUs that the
block has taken once the west port has waited 100 cycles. All 60 must leave once the outputs are
free.

==========  ==========  ==========  ==========  ==========  ===================
PDU bytes   8 entries   12 entries  16 entries  20 entries  outside the tracker
==========  ==========  ==========  ==========  ==========  ===================
32          30          34          38          42          22
64          25          29          33          37          17
128         21          25          29          33          13
256         19          23          27          31          11
==========  ==========  ==========  ==========  ==========  ===================

The 12- and 16-entry columns are what the bench checks (the sign-off bench and ``make
bench-entries``); the 8- and 20-entry columns come from one run each in the simulator, outside any
target. The share outside the tracker, in the stages ahead of it and in release, is the same at
every count, and the case expects the tracker's entries plus it. A copy of the tracker that
reports itself full one entry early gives 32, 28, 24 and 22 at 12 entries and fails the case in
all four sizes; the sign-off command's fault check plants it against the bench. The interface
note had said that the block takes as many as 31 complete PDUs (36 with 16 entries); it now gives
these figures.

Result
------

::

    PASS  bench        16 of 16 items passed, 1830 s
    PASS  coverage     3 of 3 items passed, 2306 s
    PASS  slack        36 of 36 items passed, 3287 s
    PASS  mutants      2 of 2 items passed, 3852 s
    PASS  routing      6 of 6 items passed, 6917 s
    PASS  faults       2 of 2 items passed, 1591 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sailor_rxv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    == bench-entries
    The backpressure run passed with 16 tracker entries.
    == bench-entries-fails
    FAIL the backpressure run with 16 tracker entries (exit 1)
    The second bench build caught the tracker's short count.
    Sign-off steps that failed: decision-latency

Every figure of the sign-off command equals run 018's, as the RTL and the layout are the same:
setup +27.3 ps at SS, hold +12.6 ps at FF, 148,450 cells, 192.5 mW (estimate), IR 1.55%
(estimate), coverage 98.8% of lines and 98.3% of branches, mutants 27 of 30 and 20 of 20 with
the same three survivors (5, 18 and 20), and the written ``signoff.csv`` is unchanged. The clock
report gives 329.2 ps of insertion delay and 41.6 ps of skew again. The decision latency check
fails as in run 018, at 9 cycles in two of nine cases against 8. The bench's runs took 36.9 s by
the sign-off command's count (33.7 s in run 018, before the capacity case).
