002: repipelined RTL meets the clock after placement
====================================================

Commit 960f7aa, after the long paths of run 001 were split unit by unit, built from a fresh
copy of the checkout with ``make place THREADS=6`` in 2 minutes 11 seconds.

Cause and fix
-------------

Run 001 failed 2,801 endpoints, most in the release datapath of staging, the ingress parse and
digest, the staging write counter and the admission lanes. The fixes were in the RTL:

- Admission keeps each credit entry as the expected offset and its limit, so the one-cycle
  credit loop has no adder, and compares the entry with the next header a stage early, both
  as if the current header were refused and as if it were admitted.
- The ingress takes its page grant from a flip-flop and splits the parse and the digest
  selects over more stages.
- Staging splits the rotate of the release datapath and the write counter.

The same commit also mended the functional failures that the testbench found, so all twelve
runs pass on it (1000 beats per 1,000 cycles in the workload, teardown in 589 cycles).

Results
-------

============================  ===========  ===========
figure                        run 001      run 002
============================  ===========  ===========
cells after synthesis         132,962      145,165
registers                     31,722       37,374
standard-cell area (um2)      19,845       22,418
core (um)                     395.2 x 247.1  405.1 x 253.3
func setup WNS (ps)           -171.0       +2.9
func setup TNS (ps)           -190,981     0
func hold WNS (ps)            -4.3         -2.3
shift setup WNS (ps)          +503.8       +508.9
============================  ===========  ===========

From the placed timing report::

  mode func
  setup_wns_ps 2.9
  setup_tns_ps 0.0

Clocks are ideal here and hold is repaired only after the clock tree. The added pipeline
stages cost 12,200 cells and 5,650 registers, which leaves the synthesized netlist at 97% of
the size that the sign-off command allows (150,000 logic cells).

By unit: ``u_ingress`` 51,179 cells, ``u_stage`` 50,518, ``u_admit`` 15,429, ``u_tracker``
15,373, ``u_regs`` 9,464, ``u_sweep`` 840, top 2,356.
