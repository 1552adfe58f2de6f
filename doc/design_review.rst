sailor-rxv design review
========================

The plan was reviewed before design work, with concrete cases worked through
it by hand. A second reading of the plan added six cases (S1 to S6). Every case
below held against the plan as first written, and each fix is now part of the
plan and the interface note. The last column names the testbench run
(``+test=NAME`` of ``tb/sailor_rxv_tb.sv``), model or flow run that covers the
case. Every named testbench run passed on the frozen RTL, and the models pass
as ``make model`` runs them. On the current RTL the parts of the ``banks`` run
that these cases name pass, and the run fails only in its three-beat lane
phase. R10 is covered by the routed layout of run 005:
the SRAM clock pins hang on the register tree, and hold is repaired at FF. The
ready paths of R9 meet after routing in run 005.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two-beat segments over three or more connections keep both
       connection-state macros busy every cycle, so R2T epoch reads, teardown
       and configuration writes never get a slot; ``r2t_ready`` stays low and a
       teardown never ends.
     - high
     - Epoch, enable and state-valid are flip-flops. A command or teardown that
       has waited 8 cycles holds the west port for one cycle to take a slot.
     - ``config`` and ``teardown`` runs; pipeline model
   * - R2
     - With segments offset by one beat every connection keeps an open PDU
       between segments. Tracker entries taken at the header run out from 17
       connections, and 4 KB PDUs on 13 connections reserve more pages than
       exist.
     - high
     - The open PDU lives in the connection state; a tracker entry is taken
       at the PDU's last word; pages of four words are taken as words arrive.
     - ``workload`` run (offset part, no drop allowed); ``overflow`` run
   * - R3
     - A 128-byte PDU at lane 12 spans three stream words and shares one with
       its neighbour. Raw staging then needs three writes and three reads per
       two cycles, and the east port three beats per 96-byte payload.
     - high
     - One word per bank per slot; a shared word is written into both PDUs'
       pages; payload is rotated to lane 0 at release; two data digest engines.
     - ``workload`` run (lane-12 part, east rate checked); ``resume`` run
   * - R4
     - Pages aligned to 16 words put the first two words of every PDU into
       banks 0 and 1, so three-beat segments of two-beat PDUs reach 750 beats
       per 1,000 cycles.
     - high
     - A page is one address across the four banks, and each PDU starts in the
       bank after the last one written.
     - ``banks`` run
   * - R5
     - PDUs alternating between two tags of one credit macro read and write it
       every cycle, so R2T issue and the sweep of that macro starve.
     - medium
     - The forwarding register skips the read for the last tag; the sweep has
       a reserved share of each macro's slots.
     - ``teardown`` run (same-tag and two-tag transfers); pipeline model
   * - R6
     - A header that waits for space at a teardown carries the old epoch and
       its payload reaches DMA; open PDUs of the connection never complete,
       and their entries and pages leak.
     - high
     - Every tracker entry carries its epoch, compared when its release
       starts; the teardown ends the open PDU and its pages are freed once.
     - ``teardown`` run (20 teardowns, no leak); credit model
   * - R7
     - Without a write mask, the write-back of a connection-state word copied
       at segment start undoes an epoch advance or configuration write made
       while the segment was in flight.
     - high
     - Epoch and enable are flip-flops; commands enter the stream in order as
       pseudo-segments, so later write-backs carry the new value.
     - ``config`` run
   * - R8
     - After a core reset alone the connection-state words and credit entries
       are stale, and an R2T taken in the first cycle after reset is erased by
       the clearing walk.
     - high
     - Reset clears enable and state-valid; ``tcp_ready`` and ``r2t_ready``
       stay low through the 256-cycle credit walk; firmware reopens
       connections.
     - ``core_reset`` run (with every connection's state read back)
   * - R9
     - A registered copy of ``dma_ready`` makes the output stage send a beat
       twice or lose one, so it can only run at half rate.
     - high
     - Ready inputs enable the output registers directly; ready outputs come
       from flip-flops with a skid buffer.
     - ``backpressure`` run; ``workload`` east rate; placed timing of the
       ready paths
   * - R10
     - A 20 to 40 ps SRAM clock lead at SS shrinks at FF below the 29 ps that
       the macros' 50 ps hold needs, which costs about 15,000 hold buffers.
     - high
     - SRAM clock pins are balanced with the flip-flops on the register tree;
       SRAM inputs are launched from flip-flops in the macro channels.
     - clock report (SRAM and flop groups, hold-buffer area) in the clock
       trial; hold at FF in sign-off, not run yet
   * - R11
     - Most sinks are in the west half, about 650 um of trunk and tree from
       the northeast clock pin, which is about 345 ps at SS before derate.
     - medium
     - The tree is rooted at the pin with a trunk toward the southwest and
       matched taps; SLVT clock buffers are allowed.
     - clock trunk trial on the placed design (``runs/cts-trial.rst``):
       334 ps insertion, 43 ps skew; on the routed layout of run 009, with an
       express line to the west strips, 345.8 ps insertion and 41.9 ps skew
       at SS without derate (``make clock-report``, ``runs/009-express-clock.rst``)
   * - S1
     - Two-beat PDUs on tags A, B, A back to back: the third PDU reads A from
       the macro before A's update has been written back, or finds B in the
       forwarding register, and is wrongly rejected or admitted.
     - high
     - The compare stage takes the newest value of its entry from the
       forwarding register, the write-back queue and a history of the last
       three writes before the macro's read data.
     - ``errors`` run (A, B, A at the shortest spacing, and again during a
       sweep); pipeline model
   * - S2
     - A teardown while the segment that completes an open PDU is in flight
       frees the PDU's pages from the stale stored state, and the completed
       PDU frees them again, so two connections share a page.
     - high
     - The teardown enters the stream in order and ends the open PDU on the
       live state; the PDU's tracker entry is the pages' only owner.
     - ``teardown`` run (teardown during a segment); ``overflow`` run (20
       teardowns across a segment that ends with a header, then all 256
       pages held by open PDUs); pipeline model
   * - S3
     - A release that started one cycle before the epoch advance, with
       ``dma_ready`` then low for 3,000 cycles, writes old payload after the
       teardown event.
     - high
     - An active release of an older epoch is cut after the beat on offer,
       with an aborted last beat; the event waits for the cut.
     - ``teardown`` run (held release of H2C data and of in-capsule data)
   * - S4
     - When every page is held by open PDUs, a beat that continues one of
       them needs a page that no drain will free, and the rule that drops only
       new PDUs stops the west port.
     - high
     - The open PDU that needs a page is dropped (NOSPACE), its pages are
       freed and its remaining bytes discarded while framing continues.
     - ``overflow`` run
   * - S5
     - Two connections resuming long PDUs alternately can ask for the same
       bank with both words of every write slot, halving the rate or losing a
       word.
     - medium
     - A shared write buffer with a queue per bank lets a colliding word use
       a later slot; a PDU is complete only when all its words are written.
     - ``banks`` run
   * - S6
     - A sweep reads entry 40 of the torn-down connection, an R2T of another
       connection writes entry 40 in the next slot, and the sweep's clear then
       erases the new credit.
     - high
     - A sweep step is one read-modify-write at the compare stage, in order
       with R2T writes; it clears only entries of an older epoch.
     - ``teardown`` run (reissued tag, and 64 tags reissued during a sweep);
       credit model

Reviews of later changes
------------------------

Six changes after RTL freeze were reviewed. The release that serves the
east and capsule ports side by side (cases C1 to C5) and the ingress that
takes a header digest or PLEN in the next word without a cycle of its own
(cases L1 to L7) were reviewed in the same way, from the requirements and the
plan alone. The ingress for three-beat segments, with its two-entry header
queue, PLEN decode from the segment's next beat, four pages on offer and bank
choice (cases I1 to I10), was reviewed from the plan and its RTL. The SQE
stage of the release output, which takes a capsule's SQE beside the last beat
of the release before it and refills the capsule port as its last beat leaves
(cases S7 to S18, numbered on from the plan's second reading), was reviewed
from the interface note, the plan and its RTL. The admission change of
commit 7012fdb, in which the credit lane's select drives the macro's pins from
the header queue, a write-back leaves its queue only in a slot without a read,
and the queue is searched at S0 for the header, the R2T and the sweep step
(cases A1 to A9), was reviewed in the same way, from the interface note, the
plan and its RTL, and so was the order of R2Ts against the west stream that
fixes A6 (cases A10 to A16). Where such a case names the
probe, a module bound into the ingress or the release output counted the
state on the bench. Where it names a copy of the RTL, a copy with the fault
put in showed whether the run sees it. Such a copy was run with the RTL's own
assertions off where they fire first, and with the case moved to the start of
its run where an earlier error ends the run, so that the case's own check is
what fails. Neither is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Back-to-back capsules of 128 bytes: the capsule port takes a new SQE
       only when it is empty, and it shows empty from a register a cycle after
       the second half is taken, so one SQE leaves every three cycles against
       one every two at the west port.
     - high
     - None in this change, which left the run at 948. The SQE stage
       (cases S7 to S18) then took the SQE beside the last beat of the
       release before it and refilled the capsule port as its last half
       leaves.
     - ``capsule`` run (1000 beats per 1,000 cycles since commit beb7967),
       case ``two_beat_capsules`` (128-byte capsules at 1000)
   * - C2
     - An H2C PDU of connection 1 is held on the east port while a later
       capsule of connection 2 gives both SQE beats. A teardown of
       connection 2 then drops the capsule's data without a beat, and the
       command processor holds an SQE whose data never comes. Before the
       change this window was one cycle.
     - medium
     - The interface note states the outcome. The integration note tells the
       command processor to match SQE and data by connection and command
       identifier and to fail, after the teardown event, every command of the
       connection whose data has not completed.
     - ``teardown`` run, capsule whose SQE was taken with the east port held
   * - C3
     - With the ports side by side, "the same order as the east and capsule
       outputs" no longer defines where an event may fall between beats of
       the two ports.
     - medium
     - The interface note states that an event is offered only after every
       beat of every earlier PDU has been taken on both ports, and that
       beats of later PDUs may be taken first.
     - scoreboard check of every event against the earlier releases' beats,
       in every run
   * - C4
     - Wording: "from the next cycle" read as a promise; "before its first
       beat has left" did not say which boundary; the 2,000-cycle teardown
       bound did not say that it assumes the ready inputs high.
     - low
     - Reworded in the interface note and the plan.
     - none needed
   * - C5
     - The sweep sees the port flags and the oldest place only. If a started
       release could have no beat in its port while an older place waited,
       the teardown event could come before its abort beat.
     - none found
     - A place is freed when its last beat enters a port, so the oldest place
       is always the release still being read. The plan now says so.
     - ``teardown`` run (held releases of H2C and in-capsule data)
   * - L1
     - Connections alternate every two-beat segment, one with its header
       digest in the next word at lane 40, 44 or 60 and one at lane 0. The
       lane-0 PDU's pass could wait for the header register that holds the
       other's record, one cycle in four.
     - none found
     - No change. The bench measures full rate for all six pairs.
     - ``banks`` run, switch phase (``switch_beats_per_kcycle``)
   * - L2
     - The header record that waits a cycle for its digest result, and the
       decode pass of a PDU whose header ends in the next segment, push the
       admission decision past the specification's 8 cycles.
     - high
     - The record goes on in the cycle after its pass with the digest
       result joined (I10). The credit lanes' select drives the macro's pins
       from the header queue's register, so the read's address register and
       its cycle are gone. A PDU whose PLEN comes in the first beat of the
       connection's next segment right behind it takes the PLEN in the pass
       that opens it, as within a segment, so that beat needs no decode
       pass. That beat still waits for its own read result, which is a cycle
       late in one slot phase. Letting it go on without the result would
       need the connection-state port to drop results out of turn and the
       west port to be held back by the read queue instead, so it is not
       done.
     - ``make decision-latency``, outside CI, on the isolated PDUs at the end
       of the ``resume`` run. Counted from the cycle in which the west port
       takes the header's last byte to the cycle in which the decision
       register holds the decision, every case takes 8 cycles: lane 0, lane
       40 with and without a header digest, lane 60 with the rest in the next
       segment at once (with and without a header digest) and 20 cycles
       later, and a capsule (``decision_latency_cycles`` 8). The check
       passes, and ``make decision-latency-fails`` catches a decision counted
       a cycle late in all seven cases. A copy of the bench that sends the
       lane-60 case a cycle later, so that the first part's segment starts in
       a write slot of the connection-state macros, measures 9: the second
       segment's read waits for the next read slot, and its beat waits for
       the result although it takes its state from the live parse registers.
       The bench does not measure that slot phase.
   * - L3
     - An open or disable command while a PDU of the connection is half
       sent: the PDU's decision could stay in the connection's decision
       register and be taken by the next PDU's completion record.
     - high
     - No RTL change: the open command ends the open PDU, which is dropped
       as FENCED. The interface note now states it.
     - ``overflow`` run (open and disable with a PDU half sent: one FENCED
       drop at the open, none at the disable, then a PDU without credit
       dropped for its tag, and every page returned)
   * - L4
     - A PDU at lane 63 whose next segment is one beat of three lanes: the
       decode on entry would read PLEN bytes that have not arrived.
     - none found
     - The decode on entry is taken only when the entering beat holds the
       PLEN's last byte. The plan now says so.
     - ``resume`` run, lane-63 case
   * - L5
     - A PDU ended by a teardown before its header is complete: the event's
       command identifier and tag fields would carry the bytes held so far.
     - medium
     - The interface note now states that such a PDU is dropped as FENCED
       with kind, reason, conn, epoch and type as for any drop, and that its
       cid and ttag fields are undefined and must be ignored.
     - ``overflow`` run, case ``teardown_in_header`` (H2C data PDUs cut after
       4, 6, 10 and 11 header bytes: one FENCED drop each, ahead of the
       teardown event, with cid and ttag not compared, then the page probe).
       The case found the type taken from the command item's data
       (``ff``), and the random run a wrong command identifier on a whole
       header. A command item now takes no header bytes.
   * - L6
     - A resumed word or a late read result still takes the decode pass, and
       the integration note listed no such cost.
     - low
     - The plan lists every case that takes the decode pass.
     - not measured alone; the ``banks`` run's three-beat phase runs at full
       rate at lanes 12, 44 and 60 since the ingress change of cases I1 to
       I10
   * - L7
     - A teardown written just behind a PDU whose header record waits for its
       digest: the sweep could clear the credit before the header reached
       admission, and the PDU would be dropped for its tag, not as FENCED.
     - none found
     - No change.
     - ``teardown`` run (TEARDOWN 0 to 10 cycles behind such a PDU and 0 to
       38 cycles ahead of it; never a TAG drop)
   * - I1
     - 96-byte PDUs back to back from lane 40 start at lanes 40 and 8 by
       turns, so every second header digest ends in the next word. With the
       east port held the tracker fills and both entries hold records, one
       whose late result arrived while the other entry was loaded. A result
       written into the other entry, or read from it, would drop a good PDU
       as HDGST or admit a bad one.
     - none found
     - No change. The late flag is kept per entry and set at the write
       pointer, consecutive pushes go to different entries, and the live
       result is joined only to the entry being read.
     - ``errors`` run, case ``late_digests_queued`` (36 PDUs, every third
       header digest wrong: 12 HDGST drops and 24 releases). A copy of the
       RTL that joins the late result to the entry being read fails the
       ``errors`` run at cycle 1730, with or without the case.
   * - I2
     - Two header records queued, the second pushed while the first waits.
       If the second could leave first, or its count of completion records
       ahead missed one, a decision would reach the tracker before the
       record it belongs to, and a connection could be two decisions ahead.
     - none found
     - No change. Each entry counts every record queued at its push, both
       counts fall with each record taken, and the queue is read in order.
     - ``errors`` run, case ``late_digests_queued``: each bad PDU repeats the
       offset of the good one after it, so a decision given to its neighbour
       shows as a wrong OFFSET or HDGST drop; the scoreboard of every run
   * - I3
     - A teardown taken with two header records of its connection queued.
       Counting only the front entry, as the single register did, would let
       the sweep clear the credit before the second header reaches
       admission, and the PDU would be dropped for its tag, not as FENCED.
     - none found
     - No change. The count is both entries less one taken in the same
       cycle. A teardown pass needs a free place in the two-entry completion
       queue, and a header waits only for completion records, so the state
       is hard to reach from the ports.
     - Not exercised. The probe counted no teardown with a header queued in
       160 teardowns of the ``teardown``, ``overflow``, ``config``,
       ``core_reset``, ``errors`` and ``random`` runs. ``teardown`` run, case
       ``teardown_behind_three_pdus`` (three PDUs, two with late
       header digests, teardown 0 to 5 cycles behind: 18 of 18 FENCED)
       covers the queue's order against the teardown only.
   * - I4
     - An open command while a header of the connection is queued. The open
       ends the PDU, and the queued header still reaches admission. If the
       ended PDU's record expected no decision, the decision would wait for
       the connection's next PDU and decide it.
     - none found
     - No change. The header counts as sent when it is pushed, so the
       record of the ended PDU expects the decision, and the next PDU's
       header waits behind that record.
     - ``overflow`` run, case ``open_with_header_queued``: with the tracker
       filled behind a held east port, a PDU on a tag without credit is cut
       after its header and the open follows (24 to 26 filler PDUs; with 25
       the open is taken with the header queued, seen with the probe).
       The ended PDU is dropped with its event and the PDU with credit after
       the open is released in every pass. Before the case no run took a
       command with a header queued (0 of 270 in the ``core_reset``,
       ``overflow`` and ``config`` runs).
   * - I5
     - A core reset while completion and header records wait in the
       ingress. An entry that kept its full flag, or pointers left apart,
       would send a stale header to admission after the credit walk, and its
       decision would be taken by the connection's next PDU.
     - none found
     - No change. The reset clears every full, block and late flag, both
       pointers and the teardown count. An APB reset does not reach the
       ingress.
     - ``core_reset`` run, with the east port held for 600 cycles before the
       reset in mid-traffic, so one header record and two completion records
       are queued when it comes (seen with the probe). The run passes. It
       cannot see a leaked entry, because a copy of the RTL that keeps a
       blocked entry through the reset also passes it.
   * - I6
     - A PDU at lane 57 to 63 inside a segment has its PLEN decoded from the
       first lanes of the next beat. That beat can be the segment's last and
       end before the PLEN's last byte, end just after it, or carry a PLEN
       out of range.
     - none found
     - No change. The decode from the next beat is taken only when its last
       kept lane covers the PLEN. Otherwise, and for a PLEN out of range, the
       PDU stays unframed and the decode pass in the next beat frames it or
       raises the fault once.
     - ``resume`` run, case ``plen_in_next_beat`` (lanes 57 to 63 with both
       digests, whole, cut after the PLEN and cut before its last byte: 21
       of 21 released; PLEN 16 from lane 60, whole and cut after the PLEN:
       one framing fault each)
   * - I7
     - A pass takes two pages and the next one takes from the two behind
       them. If the allocator could take page 1 alone, pages 2 and 3 would
       not move to the front, and the parse would link and write a page
       that another PDU then takes.
     - none found
     - No change. Takes are in order (``pg_take[1]`` implies
       ``pg_take[0]``, asserted), the allocator closes the gap in order and
       refills behind the kept pages, and links take their target from the
       same positions.
     - ``resume``, ``random``, ``errors`` and ``core_reset`` runs, where 12 to
       26 passes a run take a page offered behind a double take. A copy of
       the RTL that offers pages 1 and 2 after a double take fails the
       ``resume`` and ``random`` runs with payload and event errors.
       ``overflow`` run page probe.
   * - I8
     - A PDU that starts in a segment's last beat can now start two banks on.
       Starting in bank 3 it leaves three word places of its first page
       empty, so it can hold one page more than with the bank after the last
       one written, which moves where staging runs out and which PDU is
       dropped as NOSPACE.
     - low
     - The capacity rule of the interface note holds for any start bank, and
       the bench bounds each PDU's pages to within one page. The Staging
       section of the plan still gives only the bank after the last one
       written and must give both rules.
     - ``overflow`` run (all 256 pages held by open PDUs, then the page
       probe)
   * - I9
     - 128-byte PDUs with both digests in three-beat segments from lanes 44
       and 60: the west port stalled once in each phase, because the staging
       write register was not taken (``wr_ready`` low) while a spill word
       moved into its bank in that cycle.
     - medium
     - A spill word that moves into its bank in the cycle counts as free, so
       the buffer never refuses a request for a word that leaves at that
       edge. The bank choice itself has no stated bound against every
       connection order, and is checked only on the bench's patterns.
     - ``banks`` run, three-beat phase: 1000 beats per 1,000 cycles at lanes
       12, 44 and 60
   * - I10
     - The change was also meant to bring the admission decision within the
       specification's 8 cycles (L2).
     - high
     - The ingress change removed the wait for a late header digest. The
       cycle left was the credit read's address register, loaded a cycle
       after the record entered admission, and one more came from the decode
       pass of a PDU whose rest follows in the next segment at once. Both
       are gone since (L2).
     - ``make decision-latency``: 8 cycles in all seven cases
       (``decision_latency_cycles`` 8), against 9 at lane 0, at lane 40
       with and without the header digest in the next word, for a capsule
       and from lane 60 with the rest 20 cycles later, and 10 from lane 60
       with the rest in the next segment at once, before.
   * - S7
     - A capsule of connection 9 sends the words up to the end of its SQE,
       then an H2C data PDU of connection 8 completes, then the capsule. The
       SQE words are staged ahead of the H2C payload but released after it,
       so in one bank the SQE word lies behind the word of the H2C PDU's last
       beat. The SQE stage must take the entry behind the head, and the
       bank's counts must fall by two. From lane 56 the SQE fills one word.
     - high
     - None needed. The SQE stage reads the entry behind the head in every
       bank whose head the beat takes, and the counts and read pointer step
       by two (asserted). A one-word SQE reads one bank only.
     - ``capsule`` run, case ``sqe_behind_last_beat``: capsules from lanes
       0, 24, 48, 56 and 60 behind H2C payloads of 8 to 11 words, 20 of 20
       released whole. The probe saw a bank give two words in 9 of them, at
       every lane, once with a one-word SQE. A copy that always takes the
       head entry releases 2 of 20 and fails seven runs of the bench, one
       whose count falls by one releases 12 of 20.
   * - S8
     - Back-to-back SQEs with ``cap_ready`` low for three cycles on each
       first beat, on each last beat, or at random, and 128-byte capsules in
       two-beat segments at full rate. A port that took a new SQE only when
       empty would leave a cycle between SQEs, which C1 measured.
     - high
     - None needed. The SQE moves into the port in the cycle that the last
       beat is taken. This closes C1.
     - ``capsule`` run, cases ``capsule_port_refill`` (48 SQEs per pattern,
       34, 34 and 23 of them on offer in the cycle after the last beat
       before them, none late) and ``two_beat_capsules`` (256 west beats in
       256 cycles, 256 capsule beats in 256 cycles). A copy without the
       refill term is late 36, 37 and 30 times and reaches 787 beats per
       1,000 cycles.
   * - S9
     - A capsule's data, or the null beat of a capsule without data, could
       leave the beat stage before the SQE has left the SQE stage. Data
       would then be offered before the first SQE beat, a later event could
       pass the SQE, and a capsule whose SQE is then dropped would already
       have sent data.
     - high
     - None needed. The first beat waits until the SQE has left in an
       earlier cycle, so data is offered at the earliest in the cycle after
       the first SQE beat.
     - Scoreboard check of every capsule's first data beat against its
       first SQE offer, in every run; ``teardown`` run, case
       ``teardown_of_waiting_sqe``. A copy without the wait fails the
       ``capsule`` run (data before the SQE, an event before a capsule's
       beats) and the new teardown case (a capsule without data neither
       released nor reported, one with data released without its SQE).
   * - S10
     - Capsules without data pass the beat stage at once after their SQE
       has left, without waiting for the ports. Eight of them back to back,
       then mixed with capsules with data, H2C data, termination requests
       and drops for tag and data digest, with every ready input at random:
       an SQE could be lost, or a later event pass it.
     - none found
     - No change. An event still waits for an empty capsule port, so it
       follows the SQE beats of every earlier capsule.
     - ``capsule`` run, case ``capsules_without_data``: 51 of 51 capsules
       without data gave both SQE beats and 19 of 19 drops were reported in
       order. A copy that loads the SQE stage only for capsules with data
       gives 0 of 41.
   * - S11
     - A capsule, a PDU that raises an event and a second capsule, back to
       back. If the second SQE entered the port first, the event would wait
       until that later SQE was taken. The SQE stage waits on the event, and
       the event waits only on the ports' earlier beats and the event
       queue, so the two cannot wait on each other.
     - none found
     - No change. At the ports the second SQE can be offered one cycle
       before the event, because the event queue adds two cycles; the
       interface note leaves that order free.
     - ``capsule`` run, case ``event_between_capsules`` (24 passes, drops
       for tag and in-capsule limit and termination requests, ``cap_ready``
       and ``evt_ready`` at random or held): 24 of 24 events after both
       beats of the SQE before them, 16 of 16 offered while the SQE after
       them was held for 20 cycles. A copy in which the SQE does not wait
       gives 0 of 16.
   * - S12
     - Connection 81 is torn down while its capsule's SQE waits in the SQE
       stage behind an SQE of connection 80 that ``cap_ready`` holds. No run
       had dropped an SQE in the SQE stage (the probe counted none).
     - high
     - None needed. The capsule is dropped as FENCED with no SQE beat and
       no data, its event after its last data beat. That event, and with it
       the teardown event, waits for ``cap_ready`` although the held SQE
       belongs to another connection, as the interface note allows.
     - ``teardown`` run, case ``teardown_of_waiting_sqe``: capsules with 0,
       40 and 300 data bytes, 3 of 3 dropped FENCED without SQE or data,
       each event after the held SQE. A copy that ignores the SQE stage's
       drop gives a capsule neither released nor reported.
   * - S13
     - Connection 83's first SQE beat is on offer and not taken while its
       data waits behind an H2C PDU that ``dma_ready`` holds, and the
       connection is torn down.
     - none found
     - No change. Both SQE beats are given, the teardown event waits for
       them, and the data is dropped without a beat, an abort beat or an
       event.
     - ``teardown`` run, case ``teardown_of_offered_sqe``, first part. A
       copy that drops the capsule in the beat stage on the cut, as if it
       had not started, raises a FENCED event for it.
   * - S14
     - Connection 84's first data beat is on offer and not taken at its
       teardown.
     - none found
     - No change. The beat on offer completes and an abort beat ends the
       release.
     - ``teardown`` run, case ``teardown_of_offered_sqe``, second part. A
       copy without the abort beat for capsule data fails it.
   * - S15
     - The interface note says that an east beat of a later PDU can be taken
       while an earlier capsule's SQE waits for ``cap_ready``. That holds
       for one waiting SQE. With a second capsule behind it, its SQE waits
       in the SQE stage and its first beat in the beat stage, so the later
       H2C PDU waits for ``cap_ready`` too, as it did before the change.
     - low
     - None in the RTL. The interface note now says that the east port
       runs ahead of at most one SQE waiting on the capsule port.
     - ``capsule`` run, case ``east_beside_waiting_sqe``: 4 of 4 east beats
       taken behind one held SQE (checked), 0 of 4 behind two (printed). A
       copy whose first beat waits for an empty capsule port gives 0 of 4
       behind one.
   * - S16
     - ``PDUS_RELEASED`` now counts a capsule when its first beat leaves the
       beat stage, not when its SQE enters the port. An SQE taken while its
       data waits behind a held east port is not yet counted.
     - low
     - None. The interface note gives no moment for the count. A capsule is
       counted once, also when a teardown drops its data after the SQE
       left, and one dropped in the SQE stage counts as dropped only.
     - Counter check at the end of every run; ``teardown`` run, cases
       ``teardown_of_waiting_sqe`` and ``teardown_of_offered_sqe``.
   * - S17
     - A core reset while an SQE is held on offer and the next capsule's
       SQE waits in the SQE stage. A stage that kept its SQE would offer it
       during the credit walk.
     - none found
     - No change. The reset clears the SQE stage, the capsule port and the
       read queues. The drop marks are cleared when a place is taken.
     - ``core_reset`` run, case ``writeback_pressure_after_walk``, whose
       reset comes behind three capsules held by ``cap_ready`` (the probe saw
       the SQE stage full at the reset). A copy that keeps the SQE stage
       through the reset offers a capsule beat during the walk.
   * - S18
     - An SQE in the SQE stage sees an epoch advance through its place's
       mark and the two compares, both from the second cycle after the
       advance. It can therefore enter the port in the first cycle after
       step 1, with the old epoch.
     - none found
     - No change. The beat stage sees the advance no earlier. The port is
       flagged for the sweep when the SQE enters it in that cycle, so step
       4 waits for both SQE beats, and the data is dropped as in S13.
     - Not exercised at that cycle, because the ports do not show step 1.
       ``teardown`` run, cases ``teardown_of_waiting_sqe`` and
       ``teardown_of_offered_sqe``, for the marks and the flag.
   * - A1
     - A header reads its entry in the cycle in which the write-back of the
       header two operations ahead of it on that entry is pushed, or while the
       write-back waits in the queue. Without the push in the S0 search, or with
       the header's search made for the queued head instead of the header that
       issues, it would compare the entry from before that update.
     - none found
     - No change. The search at S0 takes the queue as it will stand at S1,
       shifted by the push of that cycle, for the address that issues.
     - ``random``, ``resume``, ``errors`` and most other runs. A copy of the
       RTL whose search ignores the push failed 8 of the 12 runs before the
       new cases, and fails the ``backpressure`` run's case
       ``sweep_interleavings`` too. One that searches for the queued head
       fails 11 of 12.
   * - A2
     - With the override at the pins gone, a read could miss a write-back that
       leaves the queue in its own slot, since the macro reads before it
       writes.
     - none found
     - No change. A write-back drains only when the operation at S0 does not
       read, so the read sees every write that left the queue, and the queue
       at S1 holds every later copy.
     - Every run. A copy in which a write-back takes the port in a read slot
       fails all 12 runs.
   * - A3
     - Connection 17 is torn down while connection 1 takes R2Ts on its tags.
       The sweep step on one of them comes two or three cycles after the R2T
       in the lane, when the R2T's write-back is pushed or queued. A step that
       missed it would find connection 17's old entry, clear it and push the
       cleared entry behind the R2T's, which erases the new credit.
     - none found
     - No change. The bench did not reach it: a copy of the RTL that searches
       the queue for the R2T's address on a sweep step passed all 12 runs.
     - ``backpressure`` run, case ``sweep_interleavings``: the R2Ts run ahead
       of the sweep on addresses 64 to 191 of macro 1 and the sweep passes
       them (seen with a probe at addresses 76 to 79), then 128 of 128 PDUs
       are released on the taken-over tags. The copy above drops one for TAG.
   * - A4
     - An R2T and a header on one tag reach S0 one or two cycles apart, in
       either order, so each takes the entry from the other's forwarding
       register, and the R2T's overwrite count comes from the header's
       update.
     - none found
     - No change. Every operation that leaves S0 sets the forwarding tag, and
       the R2T's new entry is in the entry register from S1 on.
     - ``backpressure`` run, case ``r2t_beside_header``: the R2T is taken two
       cycles before to two cycles after the header's last byte, 5 of 5
       headers decided in port order and 5 of 5 PDUs released on the new
       credit, then ``R2T_OVERWRITES`` is read. A copy whose forwarding tag
       ignores R2Ts fails the case when it runs first. A copy in which an R2T
       always reads the macro counts one overwrite too many there, and failed
       only the ``errors`` run by one count before. A copy whose S2 applies a
       header's update for any operation passes every run, because the checks
       of an R2T at S2 would have to match the stale header fields at S1.
   * - A5
     - Back-to-back PDUs alternate between tags 256 and 264 of one macro
       during a sweep, so a sweep step on address 64 or 66 falls between two
       headers on that entry, takes the first one's update and passes it to
       the next one through the entry register.
     - none found
     - No change.
     - ``backpressure`` run, case ``sweep_interleavings``: 400 of 400 PDUs
       released, the teardown event before their last beat. The copy of A1
       without the push gives a header on tag 264 the entry of tag 256 there,
       and drops it for CCCID.
   * - A6
     - A header is decided after an R2T on its tag taken in the cycle in which
       the west port takes the header's last byte, against the interface
       note. The R2T buffer lets an R2T into S0 four cycles after its take,
       and ahead of a waiting header from the fifth, which holds only for a
       header that reaches S0 five cycles after its last byte. The lane-60
       header of A7 reaches S0 in the sixth cycle, and during a sweep headers
       wait at S0, so R2Ts taken in the same cycle or one cycle later pass
       them. It is older than the change.
     - medium
     - Fixed after run 015 (cases A10 to A16). Every west item and header
       record carries the count of R2Ts taken before it, and an R2T enters S0
       only once no item with its own count is ahead of S0, then goes ahead
       of every waiting header.
     - ``make r2t-order`` (``+test=r2t_order``, outside the bench's list,
       and in ``signoff/pending``): in the read-slot phase 1 of 1 header is
       decided in port order, in the write-slot phase 0 of 1, and beside a
       sweep 4 of 12, where the R2Ts taken two cycles late keep the order.
       ``make r2t-order-fails`` lets R2Ts into S0 a cycle earlier, and the
       read-slot case then fails.
   * - A7
     - The lane-60 header whose rest comes in the next segment at once takes
       9 cycles when its first part is taken in a write slot of the
       connection-state macros (L2). The decision latency check measured only
       the other phase.
     - high
     - None in this change (L2).
     - ``make decision-latency``, whose stimulus now sends that case in both
       slot phases, with and without a header digest: 8 cycles in the
       read-slot phase and 9 in the write-slot phase, 8 in the five other
       cases (``decision_latency_cycles`` 9, in ``signoff/pending``).
       ``make decision-latency-fails`` catches the late decision in all 9
       cases.
   * - A8
     - A core reset in mid-traffic with write-backs queued, operations at S1
       and S2, and a forwarding tag set.
     - none found
     - No change. The reset clears the queue count, both stages and the
       forwarding tag. A drain in the first reset cycle writes a queued entry,
       and the walk's blank entries follow it through the same queue.
     - ``core_reset`` run. A lane fault that keeps state through the reset is
       hidden by the walk, which writes every entry after it.
   * - A9
     - Timing. The credit macros' pins are now driven through the lane's
       select from the ingress header queue, across the middle band, and S1
       holds the format checks besides the compare with the read data. The
       fix of R10 launches SRAM inputs from flip-flops in the macro channels,
       which no longer holds for these four macros, so their hold at FF is
       unbudgeted.
     - medium
     - None needed. The placed paths to the pins met with +46 to +71 ps,
       and admission had 3 to 15 endpoints below 0 ps over four placement
       seeds (``runs/decision-latency.rst``). Routed, the change met setup at
       SS and hold at FF.
     - Run 015 (``runs/015-signed-off.rst``): sign-off timing in both modes
       at every corner, and equivalence of the routed netlist.
   * - A10
     - An R2T is taken while the east port holds the ingress with a header
       from before it in the parse. The R2T waits for that header, and with
       two R2Ts buffered ``r2t_ready`` stays low for as long as the east port
       holds.
     - low
     - No change. The interface note now says that ``r2t_ready`` can stay
       low while a header from before the R2T waits. The transmit path sees
       the receive path's backpressure only through R2Ts.
     - ``backpressure`` run: the mixed traffic takes its R2Ts while the east,
       capsule and event ports stall at random, and every PDU is decided as
       the reference model decides it.
   * - A11
     - A teardown waits for the R2Ts buffered at ``sw_start`` to pass S2,
       and those R2Ts now wait for earlier west items and headers. If one of
       those waited for the sweep, the teardown would never end.
     - none found
     - No change. Items in the ingress and headers at S0 do not wait for the
       sweep before it steps, and it steps only after those R2Ts have
       passed S2.
     - ``teardown`` run under full load, and the ``backpressure`` run's case
       ``sweep_interleavings`` (R2Ts of another connection taken during the
       sweep).
   * - A12
     - The count that each item carries is kept modulo 4. An item four R2Ts
       older than a buffered R2T would carry the same count and hold it back,
       or an item taken after it could match the older slot.
     - none found
     - No change. An R2T enters S0 only after every item with its count has
       passed S0, so the items ahead carry counts from the older buffered R2T's
       to the counter's, at most three values.
     - Every run that takes R2Ts during traffic, with the lane assertion that
       R2Ts pass S2 in buffer order. Not proved.
   * - A13
     - The compare in the cycle of an R2T's take sees neither the slot's new
       count nor the item taken in the same cycle, which enters the input
       register only at the next edge.
     - none found
     - No change. The result of that cycle is dropped, and so is the next
       one's, in which the slot's epoch is still being sampled, so the
       registered compare lets an R2T into S0 at the earliest three cycles
       after its take. A header taken after the R2T needs at least six
       cycles to reach S0, so the rule of A15 cannot act earlier.
     - ``make r2t-order``, the read-slot case: the R2T taken with the
       header's last beat is decided after it. ``make r2t-order-fails``
       drops the ingress from the compare, and that case then fails.
   * - A15
     - The registered compare sees the last earlier header leave S0 a cycle
       late. A later header right behind it then reaches S0 with the R2T
       still waiting, and is decided before it.
     - high
     - Fixed before the change was committed. While a header waits at S0,
       its own count decides: when it differs from the waiting R2T's, every
       earlier item has passed and the R2T goes first. The queued header's
       ready path reads the same request from registers.
     - Found by the ``config``, ``teardown`` and ``random`` runs, which
       failed on the version without the rule (drops for TAG and OFFSET
       that the reference model admits), and by the admission unit test's
       case ``headers offered two and three cycles after the R2T``.
   * - A14
     - Timing. A first version marked the items with a bit for each slot and
       cleared the bits a cycle after each take, which put an ungated
       multiplexer behind the parse's item load and header push. That
       placement read -247.1 ps in ``func``, against -61.0 ps for the RTL of
       run 015 placed the same way, on the parse's stall paths.
     - medium
     - The counts ride in the registers that already hold each item, loaded
       by their own clock gates, and the compare is registered in the
       admission unit. Placed, ``func`` read -48.5 ps. With the rule of A15
       the placement read -118.4 ps, on the release's ``dma_ready`` paths and
       the tracker's paths into the parse, none through the new logic, and
       the flow's routed report read +43.5 ps at SS and +15.3 ps of hold at
       FF.
     - ``make place`` and ``make final`` on the change. Sign-off timing in
       the run that follows it.
   * - A16
     - Two R2Ts wait, the older on another lane. A header behind both
       reaches S0, the older R2T goes in its own lane, and the header goes
       into its lane in the same cycle, before the younger R2T on its tag.
     - high
     - Fixed before the change was committed. A header behind the oldest
       waiting R2T is held in every lane, so the younger R2T goes next.
     - Admission unit test (``make unit-admit``, seeds 1 to 3 with headers
       and R2Ts on one tag at any distance), case ``header behind two R2Ts,
       the first in another lane``, which failed on every seed before the fix,
       and its random traffic on 12 tags, which failed on one seed in five.
