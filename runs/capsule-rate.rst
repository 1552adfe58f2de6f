capsule-rate: command capsules at full rate
===========================================

The interface note promises full rate for PDUs of 128 bytes or more, and until now only H2C data
was measured at it (the workload and banks runs). The capsule run now ends with a phase that
sends command capsules with in-capsule data at full rate, on the frozen RTL of commit f332ed9:

- 32 connections, both digests on, an in-capsule data limit of 512 bytes;
- 12 back-to-back capsules on each, of 160 to 511 bytes, so that the start lane moves;
- segments of two to four beats, and ``cap_ready`` and ``dma_ready`` held high;
- the west rate taken as the workload run takes it, and the two SQE beats of every capsule
  checked to leave in consecutive cycles.

The phase fails::

    capsule phase: 2039 beats in 3180 cycles ... 1141 cycles stalled by tcp_ready
    FIGURE capsule_beats_per_kcycle 641
    ERROR ... capsules run at 641 beats per 1,000 cycles, below full rate

Cause
-----

- The release sends one port at a time. An SQE waits until the east port is empty and east beats
  wait until the capsule port is empty, and each port's valid falls a cycle after its last beat
  is taken. Every capsule leaves as two SQE beats, an idle cycle, its data beats and another
  idle cycle. The release falls behind, the 16 tracker entries fill after about 400 cycles, and
  the west port then waits in runs of 2 to 12 cycles.
- The capsule header and its digest always cross a word, and the ingress holds the header record
  one cycle longer for it (72 cycles of the phase).
- A PDU that starts at lanes 57 to 63 has no length field in its first word and costs a decode
  pass (33 cycles). H2C data at those lanes should pay it too, and no run measures that.

With every capsule dropped, so that nothing is released, the last two causes alone give 947.

Release prototype
-----------------

A prototype of the release (branch ``capsule-release``, not merged) lets the two ports work side
by side. An SQE enters an empty capsule port whatever the east port holds, and the capsule's data
may go out on the east port from the cycle after the first SQE beat is offered. Each port stays
in completion order, and events still wait for both ports.

=================================================  =======  ==========================
figure                                             f332ed9  prototype
=================================================  =======  ==========================
``capsule_beats_per_kcycle``                       641      943 (order check off)
other runs passing, bench as committed             11       3
cells after synthesis                              145,888  143,475
setup WNS after the tree and repair (ps)           +18.7    +28.9
=================================================  =======  ==========================

The bench's scoreboard holds the interface note's rule that in-capsule data follows only after
the second SQE beat has been taken, and rejects the new order in nine runs. The 943 comes from a
copy of the bench with that one check turned off. No new long path came with it.

The prototype cannot reach full rate either. Each capsule costs the beat stage one cycle for its
SQE plus one for every 64 bytes of data, against PLEN / 64 west beats: 3 against 2.5 at 160
bytes, 5 against 5.25 at 336. Over the phase's mix that bounds the rate at about 955. Full rate
needs the SQE and the first data beat out of one read (a second 512-bit rotator, and three or
four words popped in one cycle), a capsule port that takes a new SQE as its last beat leaves,
and the ingress's extra header cycle and decode pass removed.

Decision
--------

The RTL stays as frozen. The capsule run keeps its failing check, and the miss stands in
``signoff/pending`` with its figure, together with coverage and mutants, which cannot be measured
while a run fails. Reaching full rate for capsules is an RTL change to the release, the read side
and the ingress, and a new layout and whole sign-off run after it.

Follow-up: the ports side by side
---------------------------------

The side-by-side release was then taken into the RTL (commit d020d0f), after the interface note
and the plan had been changed to allow it and reviewed (design review, cases C1 to C5). The
bench's order check now holds the new rule, and a second check holds every drop event behind the
beats of earlier releases on both ports; planted faults in a copy of the release (data offered
with its SQE, data before it, an event that passes the capsule port) each fail the bench. With the
ingress change of the lane-rate record merged as well (commit 89c07f3):

=================================================  =======  =======
figure                                             f332ed9  89c07f3
=================================================  =======  =======
``capsule_beats_per_kcycle``                       641      948
capsules whose data started before the SQE left    0        385
other runs passing                                 11       11
=================================================  =======  =======

The capsule run still fails. The rest of the gap is the beat stage's one item a cycle (a cycle
for the SQE plus one for each data word, against PLEN / 64 west beats) and the capsule port,
which takes a new SQE only when it is empty, so two-beat capsules back to back give one SQE every
three cycles (case C1).

Follow-up: the SQE stage
------------------------

The release now takes a capsule's SQE into an SQE stage of its own, in the cycle in which the
capsule becomes the release being consumed (commits beb7967 and 3c0f9e8). At full rate that is
the cycle in which the release before it makes its last beat, so the SQE's words are popped from
behind that beat's words and a bank can give two words in one cycle. The SQE is rotated to lane 0
on its way in, and moves into the capsule port when the port is empty or its last beat is taken.
The capsule's first beat in the beat stage waits until its SQE has left the SQE stage, so the
data still enters the east port no earlier than the cycle in which the first SQE beat is offered.
The plan's staging section describes it.

===================================================  =======  =======
figure                                               9180075  3c0f9e8
===================================================  =======  =======
``capsule_beats_per_kcycle``                         957      1000
west cycles stalled by ``tcp_ready`` in the phase    90       0
other runs passing                                   11       11
cells after synthesis                                147,760  155,796
flow setup WNS at SS after routing and ECO (ps)      +49.1    +46.9
flow hold WNS at FF after routing and ECO (ps)       +15.4    +14.9
===================================================  =======  =======

The first version gated the SQE stage's registers with the take, so ``dma_ready`` reached the
gate's enable and was the worst path at global route (-28.7 ps before repair). The registers now
load whenever the stage is empty and a capsule is next, and only the stage's valid bit follows
the take. With the capsule run passing, coverage and mutants could be measured again on 3c0f9e8
(``signoff run --only coverage,mutants``): 98.5% of lines and 98.0% of branches, 26 of 30
mutants and 19 of 20 control mutants caught. The SQE stage's drop of a fenced SQE
(``s_kill``) was among the lines that no run reached.
