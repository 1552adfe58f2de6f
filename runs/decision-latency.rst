decision-latency: the admission decision within 8 cycles
========================================================

The specification allows 8 cycles from the last header beat at the west port to the admission
decision. On commit beb7967 ``make decision-latency`` measured 9 cycles for a header wholly in one
word or with its digest in the next word, and 10 for a header whose rest came in the
connection's next segment right behind its first part (design review L2 and I10).

Cause
-----

- The pass pushes the header record into the ingress header queue at the end of cycle 4, and the
  record reaches admission in cycle 5. The credit lane's select then loaded the macro's address,
  enable and write data into registers of its own, so the macro read at the end of cycle 6, a
  cycle later than the plan's table. The header queue and the lane's address register stood back
  to back with only the select between them.
- A PDU that starts at lane 60 in a segment's last beat has its PLEN in the first beat of the
  connection's next segment. The pass that opens the PDU took the PLEN from the item behind only
  when that item was the next beat of the same segment. When the next segment followed at once,
  the decode on entry saw the live state from before that pass, so the beat took a decode pass.

Fix
---

- The lane's select drives the macro's pins. Every input of the select is a register, and the
  header queue serves as the header's address register. The lane is a stage shorter: S0 selects
  and reads, S1 compares, S2 updates and decides, S3 registers the decision. A write-back leaves
  its queue only in a slot without a read, so the override by the write at the macro's pins is
  gone. The queue is still searched at S0, now for each address that can issue.
- DATAO plus DATAL is added in two halves, the low one as the header enters admission. The lanes
  take their format result from a check without the in-capsule limit, which only capsules need.
- Beside ``s3_more`` the ingress keeps ``s3_next``: the item behind holds the connection's next
  word from lane 0, as the segment's next beat or as the first beat of the connection's next
  segment right behind it. The pass that opens a PDU past lane 56 takes its PLEN from it.

Results
-------

Synthesis and placement at 4 threads. The placed figures are ``make place`` (ideal clocks, wires
from placement). Seeds 2 to 4 come from scratch copies of the tree with another placement seed,
which are not in the repository.

=============================================  ==================  ==================
figure                                         beb7967             this change
=============================================  ==================  ==================
lane 0                                         9                   8
lane 40, header digest in the next word        9                   8
lane 40, no header digest                      9                   8
lane 60, rest in the next segment at once      10                  8
the same without a header digest               10                  8
lane 60, rest 20 cycles later                  9                   8
capsule, header digest in the next word        9                   8
cells after synthesis                          155,057             154,921
registers                                      38,096              37,520
area (um2)                                     54,144.7            54,009.8
synthesis estimate, spare at 1,000 ps          0                   3
latest path after synthesis                    ``u_parse``         ``u_parse``
placed func WNS / TNS at SS (ps), seed 1       -44.7 / -961        -67.1 / -757
placed func WNS, seeds 2, 3 and 4 (ps)         -23.6, -173.9,      -105.5, -95.2,
                                               -58.3               -31.5
admission endpoints below 0 ps, seeds 1 to 4   2, 2, 3, 4          15, 8, 14, 3
=============================================  ==================  ==================

From the synthesis log of the change::

    Note: [FLOW-040] 154921 cells, 37520 of them registers, area 54009.8; the clock of 1000 ps
    is met with 3 ps to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_ingress/u_parse/end_hot_q[53]$_DFFE_PP_/QN to
    u_ingress/u_parse/ls_q[173]$_DFF_P_/D

The placed worst path moves between seeds: the east port's queue count, the parse and twice a
lane's compare on beb7967; a lane's entry register, a register of ``u_regs``, the decision
register and the header queue's digest flag with the change. The mean WNS over the four seeds is
-75.1 ps before and -74.8 ps after, and the TNS is smaller after in every seed but the second.
The paths into the credit macros' pins meet at placement, with +46 to +71 ps over the four
seeds. Admission has more endpoints below 0 ps than before, because its S1 now holds both the
format checks and the compare with the read data.

The twelve bench runs pass, ``make decision-latency`` reads 8 in every case, and ``make
decision-latency-fails`` catches the late decision in all seven. The admission unit test passes
with its uncontended latency at 3 cycles. A copy of the RTL that searches the write-back queue
without the push of that cycle fails the unit test and the random, resume and errors runs; one
that takes the PLEN from the next segment of another connection fails the banks run.

Both slot phases
----------------

The review of the change (design review A1 to A9) added the other slot phase to the check. The
lane-60 cases with the rest at once now wait for a cycle of a given parity before they start, so
that the first part is taken in a read slot or in a write slot of the connection-state macros,
with and without a header digest. The other cases do not depend on the phase: sent in both, they
took 8 cycles each.

==========================================================================  ========
case                                                                        cycles
==========================================================================  ========
lane 0                                                                      8
lane 40, header digest in the next word                                     8
lane 40, no header digest                                                   8
lane 60, rest in the next segment at once, first part in a read slot        8
the same without a header digest                                            8
lane 60, rest 20 cycles later                                               8
lane 60, rest in the next segment at once, first part in a write slot       9
the same without a header digest                                            9
capsule, header digest in the next word                                     8
==========================================================================  ========

``make decision-latency`` therefore fails with ``decision_latency_cycles 9``, and the miss
stands in ``signoff/pending``. ``make decision-latency-fails`` catches the late decision in all
9 cases.

Not checked
-----------

- Routing, the sign-off timing and equivalence were not run on the change.
