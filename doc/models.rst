sailor-rxv protocol models
==========================

The credit table is the one place in sailor-rxv where a protocol is kept in
state that several requesters read and write: R2T issue, H2C data headers, the
teardown sweep and the reset walk. We checked it with two small Murphi models.
The credit model follows the protocol by messages and asks whether the rules
are right. The pipeline model follows the admission pipeline and the
connection-state pipeline cycle by cycle and asks whether the stalls and
bypasses of the plan deliver those rules. Both use the
smallest size at which requests collide: two connections, two tags, two
tracker entries and, in the pipeline model, two entries in each table.

``make model`` runs three checks with rumur, each with four threads and a
limit of five minutes. ``make model-broken`` runs three broken variants, each
of which must end in a counterexample. Neither runs in CI.

Credit model
------------

``model/credit.m`` has these agents, each with its own messages:

* The transmit path issues an R2T (connection, tag, CCCID, offset, length)
  through an issue queue of one entry. It is stamped with the connection's
  epoch when it is taken.
* The host may send any H2C data PDU at any time, with any connection, tag,
  CCCID, offset and length, so late, duplicate and foreign data are all
  included.
* Firmware tears a connection down and enables it again, one teardown at a
  time.
* The core advances the epoch (2 bits, so it wraps after four teardowns),
  sweeps the credit entries one tag at a time, and raises the teardown event.
* The tracker and release sequencer take admitted PDUs and release them in
  beats, or drop them.

A message that the receiving state does not expect is an error: a teardown
request for a connection that is not enabled or while a teardown runs, an
enable for an enabled connection, or a teardown event that firmware did not
ask for.

Each tag carries a reference record: the R2T as the transmit path issued it,
and how much of it has been admitted. The checks are:

* A PDU is admitted exactly when the reference says it may be. That needs a
  live R2T of the same connection whose credit has been written, the current
  epoch, a matching CCCID, exactly the expected offset, and a length within
  the remaining credit.
* Admitted offsets of a tag are contiguous and in order.
* No PDU of an old epoch starts its release after the epoch advance, and no
  beat writes host memory after its teardown event.
* A written credit is always held in its tag's entry for its own connection,
  so no sweep erases the credit of another connection.
* The system can always return to quiet (no teardown, no queued R2T, no
  release and an empty tracker), which rules out deadlock.

Five covers must each be reached in the run, among them a tag reissued to
another connection before the sweep reaches it, and a release cut by the epoch
advance.

Pipeline model
--------------

``model/pipeline.m`` is a synchronous model: one rule is one clock cycle, and
R2T offers, teardown requests and configuration writes arrive between cycles.
The stages are:

=====  =================================================================
stage  what happens
=====  =================================================================
IN     west input register. A segment's first beat reads the
       connection-state macro.
RD     macro access
PS     the segment's state is selected (live parse state, write-back
       register, history of landed writes, or the read word) and the beat is
       parsed. A header goes to S0, a PDU end takes a tracker entry.
S0     credit operation selected: a header, else the walk, else the older of
       a sweep step and an R2T. It reads the credit macro in the same cycle,
       unless the operation before it was on the same entry.
S1     the entry found: the forwarding register for the same entry, else the
       read merged with the write-back queue as it stands, compared
S2     update, decision, write-back pushed
=====  =================================================================

S3 only registers the decision, so the order of decisions is checked at S2.
Both ports give reads priority, and write-backs use free cycles. A credit
write-back therefore never lands between a read and its lookup, and the
queue at S1 holds every copy newer than the read, including the one pushed in
the cycle of the read. The tracker
releases in order, two beats per PDU, with ``dma_ready`` free in every cycle.

The full product of both tables did not fit the time limit, so the model runs
twice:

* The credit run replaces the west stages and the connection state by a source
  that puts headers into S0, at most two in consecutive cycles, as two-beat
  segments and two-beat PDUs allow. It has R2T issue, one teardown with its
  sweep, and the reset walk from every stale table content.
* The state run has the west stages, the connection state, the teardown op,
  the tracker, the release and configuration access. R2T issue is off, header
  operations leave at S0, and S0 may be stalled in any cycle that holds a
  header, which stands in for write-back pressure.

The checks are:

* Ownership. The newest copy of every credit entry and every
  connection-state word (live registers, write-back queue, memory) equals the
  reference, which applies every update once, in order.
* Data. The entry found at S1 and the state selected at PS equal the
  reference.
* Order. Decisions come out in header order.
* Pages. Free pages, tracker entries and open PDUs add up to the four pages.
* Fencing. No PDU is admitted against a credit of another epoch, and no beat
  writes host memory after the teardown event.
* No write-back queue or register overflows, and the walk never erases an
  issued credit.
* Bounded waits. An R2T or a sweep step waits at most 12 cycles for S0, and a
  configuration access at most 11 cycles for the connection-state port. Both
  bounds are the smallest that pass.

Sixteen covers must each be reached in their run, among them a header that
takes the entry pushed in the cycle of its read, a header on the tag of the R2T
in the cycle before it, a sweep step that takes its entry from the write-back
queue, a sweep that keeps a credit of another connection, a teardown op that
ends an open PDU, a release cut by the epoch advance, and a segment that takes
its state from the history.

Results
-------

Runs with four threads, on the credit lane of commit 7012fdb. The times moved
by about 10% between runs with the load on the machine.

================  ==========  ===========  ========
run               states      rules fired  time (s)
================  ==========  ===========  ========
credit model       1,011,146   10,840,108        34
pipeline, credit   2,449,413    6,951,437        19
pipeline, state    6,266,966   42,754,671        99
================  ==========  ===========  ========

The pipeline runs had 6,730,263 and 7,531,275 states on the earlier lane, a
stage longer, with the read at S1 and the compare and update at S3 behind a
history of written entries.

================================  ==========================================
broken variant                    result
================================  ==========================================
sweep read and clear split        an R2T of connection 1 written between
                                  the read and the clear of its tag is
                                  erased
lookup without the push of the     walk steps on tags 0 and 1, then a header
read's cycle                      on tag 0 reads as the walk's write-back of
                                  tag 0 is pushed, and compares the stale
                                  entry from before the reset
connection-state history removed  stale state selected (P3 below)
================================  ==========================================

What we had to decide
---------------------

Where the plan was silent we chose as follows.

* The host learns of an R2T only once its credit is written. The write follows
  the take within the bounded wait, far inside a network round trip.
* Every R2T starts at offset 0 and credits two units, and PDUs carry one or
  two. Offsets 0 and 1 both occur as expected offsets, which separates a
  duplicate from the next PDU. A variable first offset took four times the
  states and 247 s, too close to the limit.
* The transmit path reuses a tag only when its transfer has ended or its
  connection has been torn down. Without this rule the credit run grew past
  69 million states in 11 minutes, and real transmit paths do not overwrite a
  live transfer.
* In the pipeline model, offset and CCCID are folded into a remaining count of
  1 or 2. The message model checks the compare itself, and the pipeline model
  only needs to tell versions of an entry apart.
* The credit write-back queue has four entries. The plan gives no depth.
* The forwarding register is the lane's entry register. It holds the entry as
  the last operation at S2 left it, also when that operation changed nothing,
  and an operation takes it when the operation that left S0 before it was on
  the same entry. A walk step always reads nothing.
* An R2T reads its entry as the lane does for the overwrite count, so its read
  takes a slot from the write-backs, and the entry it finds is checked too.
* The teardown advances the epoch when the request reaches the core. Its op
  enters the west stream at the next segment boundary, or holds the port after
  8 cycles. In the pipeline model connection 0 is torn down once and not
  enabled again. Repeated teardowns and the wrap are the credit model's part.
* The R2T epoch is sampled at S0. With the fix to the issue queue below, the
  sample point makes no difference.

What the models leave out
-------------------------

* the digests, capsules, in-capsule data and MAXH2CDATA
* staging banks and the page allocator beyond a page count, and the NOSPACE
  drop
* how a decision reaches its tracker entry (the pipeline model releases on the
  epoch alone)
* the patching of in-flight copies by a configuration write, which is modelled
  only as a user of the connection-state port
* the reserved sweep slots of the plan, and sweeps longer than two tags
* the lane's own room rule: S0 stalls when the queued write-backs and the
  operations at S1 and S2 fill the four places, where the lane lets an
  operation without a read take the last place and keeps one for the sweep
* the order of an R2T against headers at the ports, since headers enter S0 in
  the cycle in which they complete (design review A2)
* core reset in mid-traffic (only the walk after reset is modelled), APB reset
  and the clock crossing
* the 2,000-cycle teardown target
* in the credit run, the three west stages, so the wait bounds are counted at
  S0 and the RTL adds up to three cycles
* in the state run, credit admission, and the depth of credit write-backs
  behind an S0 stall

Counterexamples and fixes
-------------------------

Each of these was found while the models were built. The fix is part of the
model as it stands.

M1, R2T taken before the teardown and written after the sweep
    An R2T for connection 1, tag 1 sat in the issue queue while connection 1
    was torn down. It was written with the old epoch after the sweep had
    passed tag 1, and it survived. After the epoch wrapped, a data PDU of the
    new connection matched it and was admitted. In the RTL the queue drains
    within a few cycles, so this needs the R2T to wait until the sweep has
    passed its tag, but nothing in the rules forbids it. Fix: the sweep starts
    only after every R2T taken before the epoch advance has been written (the
    model makes the advance wait, which has the same effect). A variant that
    stamps the epoch at the write instead of the take, without this fix,
    admits the old R2T in the new epoch at once.

M2, tracker entry held through an epoch wrap
    An admitted PDU of connection 1 waited in the tracker while the
    connection was torn down and enabled four times. The epoch came back to
    the PDU's value, and the release compare let it out after its teardown
    event. Fix: the epoch advance marks every tracker entry of the connection
    for drop, which is a compare over the tracker's entries in flops. In the RTL the
    same mark is also set on the release waiting in the tracker's output
    register and on every slot of staging's release table.

P1, credit write-back overflow
    After the reset walk, an R2T and two sweep steps followed back to back.
    The sweep steps read the macro in every S1 slot, no write-back drained,
    and the queue filled while operations already past S0 still had entries
    to add. A stall of S0 at a full queue comes too late. Fix: S0 stalls when
    the queued entries plus the operations past S0 reach the depth. (The
    model then had stages S1 to S3 behind S0, and now has S1 and S2.)
    Whether four entries keep full rate is for the workload run to show.

P2, connection-state write-back overflow
    A teardown op of one beat came right after a two-beat segment, and a new
    segment started right after the op. The segment's write-back was held by
    the new segment's read, and the op's own write-back came before it could
    drain, so the single write-back register overflowed. An idle cycle after
    the op does not help, because the free slot comes before the earlier
    segment's write-back is ready. Fix: the
    teardown op takes two beats, like the shortest segment, so the port still
    sees one read and one write in every two cycles.

P3, stale connection state (X, Y, X)
    Connection 0 sent a three-beat segment ending with a header, connection 1
    a two-beat segment, and connection 0 resumed at once. Connection 0's
    write-back was blocked by the resumed segment's own read and landed in
    the next cycle, after that read and before the state was selected. By
    then the live registers and the write-back register held connection 1, so
    the stale word was selected and the open PDU's payload was parsed as a
    header. Fix: a history of landed connection-state writes, searched after
    the write-back register, with two entries. With one entry the shortest
    counterexample has a first beat waiting at PS for a tracker entry while
    two writes land. In no run did a segment take its state from the
    write-back register itself.

P4, configuration access starved
    With two-beat segments back to back, every cycle of the connection-state
    port is a read or a write-back. Holding the west port for one cycle frees
    one slot, and the write-back register, which has priority, takes it. The
    teardown op could also take the held cycle. Giving the configuration
    access priority instead overflows the write-back register. Fix: a request
    that has waited 8 cycles holds the west port until it is served, and the
    teardown op waits while the port is held.

P5, R2T starved behind the sweep
    With sweep steps ahead of R2Ts at S0, an R2T offered at the start of a
    teardown waited for both sweep steps and the headers between them. In the
    RTL the sweep has 1,024 steps. Fix: of a waiting sweep step and a waiting
    R2T, the one that has waited longer goes first.

Review cases
------------

The four cases of the second reading of the plan that touch these tables hold
in the models as fixed above.

* S1, tags A, B, A on back-to-back two-beat PDUs: the third PDU finds A's
  update in the forwarding register or the write-back queue, where it may
  have been pushed in the cycle of the third PDU's read. A lookup that misses
  that push compares a stale entry.
* S2, teardown during a segment of the same connection: the teardown op
  passes the connection-state pipeline in order with the segments, takes the
  newest state by the same bypass, and ends the open PDU. Its tracker entry
  carries the old epoch and is dropped, which returns the page once.
* S3, release under way at the epoch advance: the release is cut at the next
  beat, and the event waits for the cut. No beat of the old epoch writes host
  memory after the event.
* S6, sweep against an R2T of another connection: the sweep step finds its
  entry at S1 and clears it at S2, in order with the R2T, as one operation. In the credit model, splitting the read from
  the clear erases the new credit.

Testbench cases
---------------

Each case names the connections, tags and order of events, and the outcome
that the testbench checks. "Full rate" means one beat per cycle with no idle
cycles. The bench sees only the ports, so a case that asks for an event at a
cycle inside the block (the arrival of a request at the core, the start of a
sweep, a full tracker) is placed by stepping the stimulus across that cycle or
by finding the point by trial, as each case says. Besides the checks named
here, the reference model checks every decision, release, drop and event.

1. Issue queue across a teardown (M1). R2Ts of connection 1, CCCID 0, are
   offered in every cycle from the APB setup phase of its ``TEARDOWN`` write
   for 80 cycles, on tags 944 to 1023, so that some are taken before the
   epoch advance and some after it. Connection 1 is then opened and torn down
   15 more times with no R2T, and ``CONN_STATE`` must show the first epoch
   again. One 128-byte H2C data PDU follows on each of the 80 tags, CCCID 0,
   offset 0. Expected: all 80 are refused for TAG, nothing of them reaches
   ``dma_``, and every teardown event arrives.
2. Tracker entry through an epoch wrap (M2). ``dma_ready`` is held low while
   a 1,024-byte PDU of connection 0 is on offer at the east port. One
   complete, admitted 128-byte PDU of connection 1 on tag 5 waits behind it.
   Six more such PDUs of connection 1 follow, each after one of connection
   0, so that some wait in the tracker behind a PDU of connection 0 and move
   up only after the last teardown. Connection 1 is torn down and opened 16
   times with ``dma_ready`` still low. Then ``dma_ready`` rises. Expected:
   all 16 events arrive while ``dma_ready`` is low, connection 0's PDUs go
   out, and every PDU of connection 1 is dropped as FENCED with no beat on
   ``dma_``.
3. Write-back pressure after the walk (P1). During a quiet core reset, R2Ts
   are queued for connection 1 on tags 0, 4 and 12 and for connection 0 on
   tags 8 and 16, so they are taken as the walk ends. ``TEARDOWN`` for
   connection 1 is written at once, connection 0 is opened, and 40 two-beat
   PDUs of connection 0 follow at full rate, alternating tags 8 and 16, all
   in lane 0, while the sweep runs. Expected: no R2T is taken before the walk
   ends, no write-back overflow assertion fires, the sweep is still running
   when the PDUs are in, and all 40 PDUs are released in order.
4. Teardown op after a short segment (P2). Connections 0 and 1 send two-beat
   segments alternately at full rate. Connection 0 is torn down four times,
   and before each ``TEARDOWN`` write the west stream is paused for 0 to 3
   cycles against the APB clock, so the request reaches the core in each of
   the four phases of the segment pattern. Expected: no stall of
   ``tcp_ready`` with a beat on offer is longer than two cycles, connection
   1's PDUs are all admitted and released, and every event arrives.
5. X, Y, X (P3). At full rate, connection 0 sends a three-beat segment
   (header, payload, header), which leaves its second PDU open, connection 1
   a two-beat segment, and connection 0 one beat that holds the payload of
   its open PDU. Expected: connection 0's second PDU is admitted with its own
   header and released with its payload, and no framing fault is reported.
   The case is repeated with ``dma_ready`` low behind filler PDUs of
   connection 2. The filler count is found by trial as the one that stops the
   west port at the first beat after the resumed one, so the resumed beat is
   the last that the block takes. A last pass with that count raises
   ``dma_ready`` four cycles after the resumed beat. Expected: the same.
6. Configuration access at full rate (P4). Two-beat segments of connections 0
   and 1 alternate at full rate. A configure command lowers connection 1's
   in-capsule limit to 256. Expected: no stall of ``tcp_ready`` with a beat
   on offer is longer than four cycles, ``CONN_ICD`` reads back, the
   connection stays open, a capsule with 257 bytes of data is dropped for
   LENGTH and one with 256 is released.
7. R2T during a sweep (P5). Connection 0 holds credits on tags 320 to 383.
   Two-beat PDUs of connection 2 arrive at full rate, and ``TEARDOWN`` is
   written for connection 0. As the write completes, an R2T of connection 1
   on tag 100 is offered. Expected: it is taken within 15 cycles and before
   the teardown event, and a PDU on tag 100 sent 20 cycles after the offer is
   released. ``r2t_ready`` takes the R2T into a buffer, so the wait at the
   port does not show the wait for an operation slot; the PDU does.
8. Tags A, B, A (S1). Connection 0 holds 256-byte R2Ts on tags 16 and 20,
   both in lane 0. One segment carries 128-byte PDUs on tag 16 offset 0, tag
   20 offset 0, tag 16 offset 96, and tag 16 offset 96 again. Expected: three
   released, the fourth refused for OFFSET. The same on tags 24 and 28 while
   a teardown of connection 1 sweeps, which must still be running when the
   PDUs are decided. Tags 4 to 15 belong to the mixed traffic of that run.
9. Teardown during a segment (S2). Connection 20 sends a three-beat segment
   whose last beat holds the header of a new PDU, and is torn down 20 times.
   The segment is let go 0 to 38 cycles after the APB setup phase of the
   ``TEARDOWN`` write, which steps it across the arrival of the request.
   Expected: the open PDU is dropped as FENCED or discarded, with no beat on
   ``dma_``. Then four open PDUs of 253 words each must fit at once, which is
   exactly 256 pages whatever bank they start in, and a fifth PDU must be
   dropped as NOSPACE. A lost page makes one of the four NOSPACE.
10. Release cut (S3). A 1,024-byte PDU of connection 2 is being released and
    its first beat is taken. ``TEARDOWN`` is written for connection 2 and
    ``dma_ready`` stays low for 3,000 cycles. Expected: no teardown event
    while the old-epoch beat is on offer, then one beat with ``dma_last``,
    the abort bit, ``dma_keep`` 0 and ``dma_data`` 0, and no further beat of
    that PDU. The run repeats this for connection 66 with the west port idle,
    and for a capsule of connection 3 whose in-capsule data has started.
11. Tag reissued during a sweep (S6). Connection 0 holds credits on tags 0 to
    63 and is torn down. As the write completes, R2Ts of connection 1 are
    offered on each of tags 0 to 63 in turn. Expected: after the event, a PDU
    of connection 1 on each tag is released, and a PDU of connection 0 on
    each tag is refused for TAG with no payload.

=====  ==============  ==================================================
case   run             result on the frozen RTL
=====  ==============  ==================================================
M1     ``config``      passes
M2     ``teardown``    passes; the seven PDUs are dropped as FENCED
P1     ``core_reset``  passes
P2     ``teardown``    passes; longest stall 2 cycles in every phase
P3     ``resume``      passes; the resumed beat is the last one taken
                       behind 26 fillers
P4     ``config``      passes; longest stall 1 cycle
P5     ``config``      passes; the R2T is taken after 1 cycle
S1     ``errors``      passes
S2     ``overflow``    passes
S3     ``teardown``    passes for H2C data and for the capsule
S6     ``teardown``    passes
=====  ==============  ==================================================

Two more groups of directed PDUs sit in the ``resume`` run. One sends 64-byte
PDUs that fill one word from lane 0, and PDUs whose header and header digest
end exactly at the end of a word, on the four digest settings. The other
starts a PDU at every lane and ends its first segment after 1, 2, 3 or 5 of
its bytes. Both pass.

While connection 0 is torn down in case 4, ``tcp_ready`` is low for about
160 of the sweep's 600 cycles, in runs of one or two, against none in 500
cycles without a teardown. Both connections' tags are in lane 0, where the
sweep reserves every second slot. The interface note now excepts sweeps from
its full rate.

Open points for the specification
---------------------------------

* The plan now reads the connection state in odd slots and writes it back in
  even slots. We modelled reads with priority and write-backs in free slots,
  as decided before. P3 and P4 should be checked again against the slot
  scheme once it is final.
* The plan lets a waiting request hold the west port for one cycle. P4 shows
  that this is not enough with a single write-back register.
* The plan gives sweep steps reserved slots ahead of R2Ts. P5 applies to any
  order in which a sweep step always wins.
