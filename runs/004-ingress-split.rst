004: a further ingress split that lost timing
=============================================

Commit 2d1d261 carried a further split of the ingress (parse, digest selects, connection-state
store and west input) and a smaller decision store in the tracker. All twelve testbench runs
passed on it, but placement, built from a fresh copy with ``make place THREADS=8`` in 2 minutes
4 seconds, missed the clock:

=========================  ===========  ===========
figure                     run 002      run 004
=========================  ===========  ===========
cells after synthesis      145,165      142,850
func setup WNS (ps)        +2.9         -176.0
func setup TNS (ps)        0            -2,840
func hold WNS (ps)         -2.3         -7.5
shift setup WNS (ps)       +508.9       +490.2
=========================  ===========  ===========

From the placed timing report::

  u_ingress.u_west_in.skid0[529]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  937.60 1113.58 -175.98 (VIOLATED)
  u_ingress.s2[529]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.06 1113.35 -175.29 (VIOLATED)
  u_ingress.u_west_in.seg_epoch_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  938.22 1111.47 -173.26 (VIOLATED)

Every failing endpoint is in the west input and the register behind it: the split moved the
segment's epoch lookup and a control bit of the skid buffer onto one path. Commit a11eecf
returned the ingress and the decision store to the state of run 002, which meets. The split is
to be taken up again with the epoch lookup kept off the skid buffer's path.

A later state of the same work, with ``PENDING_ENTRIES`` set to 12 in a scratch copy, passed all
twelve runs and three more random seeds, and placed at -102.6 ps (TNS -1,555 ps, 140,287 cells),
so neither it nor the smaller tracker was taken into this landing. With 12 entries every run
passes and the tracker saves about 2,000 cells; with 8 the bank-collision run drops to 988 beats
per 1,000 cycles with the tracker full. ``PENDING_ENTRIES`` stays at 16 until a placed run
compares the two on equal terms.
