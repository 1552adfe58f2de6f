lane-rate: H2C data at every start lane
=======================================

The interface note promises full rate for PDUs of 128 bytes or more at any lane alignment, with
segments of two beats or more. The workload run measures starts at lanes 0 and 12 only, as its
specification defines it. We measured H2C data at every start lane on the frozen RTL
(commit bdcc19d) with a scratch copy of the testbench, which is not in the repository. The
promise holds only for start lanes 0 to 36 with two-beat segments. The banks run now ends with a
short phase at lanes 20, 44 and 60 that repeats the main result in the project's bench.

Traffic
-------

- H2C data on 32 connections unless stated, both digests on, no padding, one R2T per connection
  issued and taken ahead, and ``dma_ready``, ``cap_ready`` and ``evt_ready`` high.
- A lead-in PDU of 128 + L bytes moves each stream to start lane L, outside the measurement.
- Then 30 PDUs per connection, the last rounding the stream to a whole word.
- The rate is taken as the workload run takes it. Every run also checks the beats against the
  words sent, that no PDU was dropped, and every east beat against the scoreboard.

Results
-------

West rate in beats per 1,000 cycles, 128-byte PDUs at one start lane:

=============  ========  ==========  ===============  ===========================
start lanes    two-beat  three-beat  two to four      two-beat, header digest off
               segments  segments    beats, random
=============  ========  ==========  ===============  ===========================
0              1000      1000        988              1000
1 to 31        1000      867         919              1000
32 to 36       1000      873         919              1000
37 to 56       667       646         652              1000
57 to 63       500       488         491              667
=============  ========  ==========  ===============  ===========================

Other shapes, two-beat segments:

========================================  ====
case                                      rate
========================================  ====
start lane moving within 57 to 63         583
start lane moving within 0 to 6           924
128 or 200 bytes at random, from lane 60  826
128 or 200 bytes at random, from lane 0   880
128 to 512 bytes at random, from lane 60  940
192 bytes at lane 60                      668
256 bytes at lane 60                      792
========================================  ====

The figures do not move with 16, 32 or 64 connections, nor with four- or eight-beat segments.
The east port keeps up in every case, so the stalls come from the ingress.

Cause
-----

- Start lanes 37 to 56: the header digest (PDU bytes 24 to 27) falls in the next word, and the
  beat after the start word waits one cycle. With the header digest off these lanes run at full
  rate.
- Start lanes 57 to 63: PLEN is not in the start word, and the ingress spends a decode pass on the
  next word, so the start word and the one after it each wait a cycle.
- Three-beat segments cost a cycle at start lanes 1 to 36 when the third beat holds the start.
- Starts moving within lanes 0 to 6 or 12 to 18 stall now and then on a segment's second beat
  (0.2 cycles a PDU). The cause was not found.

Decision
--------

The RTL stays as frozen. The banks run's new phase fails at lanes 44 and 60, and the miss stands
in ``signoff/pending`` with its figure. Meeting the promise means the ingress must take a header
whose digest or length lies in the next word without a cycle of its own, in the unit that holds
the block's longest paths, followed by a new layout and a whole sign-off run.

Follow-up: the ingress change
-----------------------------

The ingress was then changed for both causes (commit 97b709b). A pass that ends an open PDU
waits for the header register only if the new PDU can complete its header record in the word,
so a header digest in the next word no longer holds the next beat. A PDU that starts past lane 56
in a segment's last beat is decoded on its way into the live state, from the held bytes and the
first lanes of the connection's next beat, so that beat needs no decode pass. The bench was not
changed for it.

==========================================  =======  =======
figure                                      4537222  97b709b
==========================================  =======  =======
lane 20 (beats per 1,000 cycles)            1000     1000
lane 44                                     668      1000
lane 60 (``lane_beats_per_kcycle``)         501      1000
cells after synthesis                       145,888  144,848
placed func WNS at SS (ps)                  +0.4     -0.9
==========================================  =======  =======

The banks run now passes. Three-beat segments whose third beat holds a start, and a start word
followed by its own segment's next beat, still take a decode pass. The integration note promises
full rate for segments of two beats or more, so three-beat segments remain a miss (867 beats per
1,000 cycles at lanes 1 to 31 in the sweep above, before the change). No bench run measures it,
and it is listed open. Lanes 37 to 40 with a header digest should now run at full rate, but the
bench's lane phase does not measure them.

Three-beat segments and decision latency: causes
------------------------------------------------

The three-beat phase was traced cycle by cycle on a scratch copy of the bench (not in the
repository), over 260 steady cycles at each lane after the first 200 beats. With 128-byte PDUs
every second word ends one PDU and starts the next. Three-beat segments then put two passes that
send a header back to back, when one connection's last beat is followed by the next connection's
first beat, which two-beat segments never do. Cycles lost in the window:

====  ======  ====================  ===================  ===========  ===========  ===========
lane  lost    header register held  header record waits  page take    decode pass  other output
              by a completion       for its late digest  not yet      inside the   full (not
              record                                     visible      segment      traced)
====  ======  ====================  ===================  ===========  ===========  ===========
12    30      30                    0                    0            0            0
44    60      0                     32                   15           0            13
60    93      0                     29                   8            56           0
====  ======  ====================  ===================  ===========  ===========  ===========

No cycle was lost to the connection-state slots, the bypass or admission. The same late digest
explains the decision latency that a probe measured: the digest unit registers the header check,
so the match comes a cycle after the pass and the record waits for it (9 cycles at lane 40
against 8). At lane 60 the read result can arrive after the beat, the decode on entry is then
refused, and the beat waits a cycle and takes a decode pass (10 to 11 cycles, read from the RTL).

Fixes proposed for a later change, none tried to the end:

- send the header record in the cycle after its pass and let admission take the digest result
  then, which removes the record's wait and brings the latency to 8;
- a two-entry header queue, so that a record held by a completion record does not stop the next
  pass (it touches paths with about 5 ps of placed slack);
- offer the allocator's third ready page after a take;
- decode a PLEN that lies in the same segment's next beat from that beat's first lanes.

An estimate from the windows puts the first two at about 1000, 890 and 750 at lanes 12, 44 and
60; the last two are needed for full rate at lanes 44 and 60.

Follow-up: three-beat segments at full rate
-------------------------------------------

The ingress was changed for the traced causes (commit e059638): a two-entry header queue, the
header record sent the cycle after its pass with the late digest result joined, the decode from
the segment's next beat, the two ready pages behind a take offered, a start bank one or two on
for a PDU that starts in a segment's last beat, and a spill word that moves into its bank counted
as free in that cycle. The last two came from a trace of the stalls that were left: connections
that begin and end PDUs in step put two words into one bank every three cycles, and a bank takes
one word every two. The review of the change is cases I1 to I10 of the design review, with five
directed cases added to the bench.

=====================================  =======  =======
figure                                 06f0b4e  e059638
=====================================  =======  =======
three-beat lane 12                     879      1000
three-beat lane 44                     781      1000
three-beat lane 60                     663      1000
capsule_beats_per_kcycle               948      957
decision_latency_cycles                11       10
cells after synthesis (three threads)  144,404  147,760
placed func WNS (ps, three threads)    +8.5     -25.7
=====================================  =======  =======

The bank choice is checked on the bench's patterns only, and no bound against every connection
order was found. ``make final`` at 8 threads on commit 9180075 (run 013) routed the change with
no router violation; the flow's own timing of the routed layout reads setup +49.1 ps at SS and
hold +15.4 ps at FF, against +56.6 and +14.8 for run 012's layout, whose sign-off read +63.2 and
+10.6. The sign-off command's slack and electrical checks alone on that layout
(``--only slack,electrical``) passed all 36 and 13 items, with setup +36.8 ps at SS, hold
+15.0 ps at FF and shift setup +472.6 ps. The rest of the sign-off has not been run on it.
