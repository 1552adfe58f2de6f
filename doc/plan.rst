sailor-rxv plan
===============

sailor-rxv is the NVMe/TCP receive validator of one 400GbE port. It parses the
host-to-controller PDUs of up to 256 connections from the reassembled TCP
stream, checks both CRC32C digests and the R2T credit of every H2C data PDU,
keeps payload in staging until its data digest has passed, and hands it to host
write DMA. Command capsules go to the command processor. Failed PDUs are
dropped and reported. The block is one flat design in ASAP7 at 1.0 GHz, with
about 50,000 standard cells and 22 single-port 256 x 128 SRAM macros.

What is seen at the ports and registers is specified in the interface note
(sailor-rxv interface). This plan gives the structure that implements it.

Units
-----

=================  ===============  ==========================================
unit               module           job
=================  ===============  ==========================================
ingress            ``rxv_ingress``  west skid buffer, connection-state fetch,
                                    bypass and write-back, PDU boundaries,
                                    header capture, staging write requests,
                                    page requests, completion records,
                                    connection commands in stream order
digest             ``rxv_digest``   one header and two data CRC32C engines,
                                    512 bits a cycle, lane masked, residues
                                    kept in the connection state
admission          ``rxv_admit``    credit table, one-cycle credit update
                                    with forwarding, R2T issue, checks and
                                    decisions, credit sweep, reset walk
staging            ``rxv_stage``    16 macros in 4 banks, page allocator and
                                    link table, bank write queues, read side
                                    and realignment to ``dma_`` and ``cap_``,
                                    cut, PDU events and counts
tracker            ``rxv_tracker``  ``PENDING_ENTRIES`` complete PDUs, release
                                    order, decisions, epoch compare
registers          ``rxv_regs``     APB, crossing, per-connection flags and
                                    epochs, counters, event queue
sweep              ``rxv_sweep``    teardown sequence
=================  ===============  ==========================================

Wrappers: ``rxv_sram_256x128`` (one ``fakeram_256x128``), ``rxv_clock_gate``
(integrated clock gate whose test enable is ``scan_en``), ``rxv_sync``
(two-flop synchronizer). Every flip-flop has a synchronous reset or none.
``rst_n`` and ``apb_rst_n`` are each synchronized into their own domain by
``rxv_sync`` and used as synchronous resets. Register banks of 64 bits or more
that load under an enable sit behind a ``rxv_clock_gate``.

Core pipeline
-------------

Cycle numbers count from the west input register of a beat (cycle 1).

======  =====================================================================
cycle   step
======  =====================================================================
1       west input register, skid buffer behind it
2-3     connection-state read at a segment's first beat (address from the
        input register, macro, output register), or bypass from the live
        state of an earlier segment still in flight
4       header rotate and field capture, PDU boundaries, lane masks,
        staging write request, page request, header record into the
        header queue
5       header record to admission with the header digest result joined,
        credit operation selected onto the macro's pins (S0)
6       read data merged with the write-back queue, entry compared with the
        header and registered, header format checks (S1)
7       credit update and decision (S2)
8       decision register (S3)
======  =====================================================================

The connection state is read in odd slots and written back in even slots of
its macros, so with two-beat segments both macros are busy every cycle. A
segment of the same connection as one still in flight takes its state from the
live parse registers or from the write-back register, until the write has
landed. A connection command or teardown that has waited 8 cycles for a free
slot holds the west port for one cycle.

A PDU that starts at lane 57 or above has its PLEN in the first lanes of the
connection's next beat. When that beat sits in the stage behind the parse, as
the next beat of the segment or as the first beat of the connection's next
segment right behind it, from lane 0, the new PDU is decoded from its first
lanes in the pass that opens the PDU. When the next segment comes later, the
state is decoded on the way into the live state, from the held bytes and the
first lanes of that segment's first beat. Either way the next beat starts
framed and needs no decode pass. The decode pass is still taken when the state
comes from a read result that arrives after the beat, when the beat resumes a
word, when its last kept lane lies before the PLEN's last byte, and when the
PLEN is out of range.

A header digest that ends in the word after the header's start is compared a
cycle after its pass. The header record is pushed in the pass and goes to
admission in the next cycle with the result joined, so a header digest in the
next word costs neither a cycle nor decision latency. The header queue has
two entries, so a pass can send a header while the record before it waits for
a completion record queued ahead of it. Only a pass that can send a header
waits for the queue. A pass that ends an open PDU whose header has gone can
send one only for a new PDU whose record completes in the word.

The header queue's output register serves as the credit read's address
register. The lane's select passes the address to the macro's pins in cycle
5, the cycle in which the record enters admission, so the decision register
holds the decision 8 cycles after the beat that holds the header's last byte.
A header whose rest comes in the connection's next segment right behind its
first part takes 8 cycles too, since its PLEN is taken in the pass that opens
the PDU. When the first part's segment starts in a write slot of the
connection-state macros, though, the two segments' reads fall two slots apart,
and the second segment's beat waits a cycle for its read result, although its
state comes from the live parse registers. That header takes 9 cycles. The
decision latency check (``make decision-latency``) counts from the cycle in
which the west port takes the beat with the header's last byte to the cycle in
which the decision register holds the decision.

Page takes and links leave the parse from registers, so the allocator shows a
take only in the cycle after its pass. The allocator shows all four of its
ready pages, and the pass after a take is offered the two behind the taken
ones. It waits a cycle rather than drop a PDU when it may need more. Inside a
segment, the page onto which the open PDU's next word wraps is taken and
linked one pass early, while the item behind is already the segment's next
beat. The last beat of a segment then takes no page for a PDU that goes on,
and the first beat of the next segment finds the pages that it may need. A PDU
that starts with its PLEN in the word goes through a decode pass when it ends
in that word, which from lane 0 includes a PDU of exactly 64 bytes, so only a
PDU that reaches the next word takes a page ahead.

A new PDU that goes on in the next beat of its segment starts in the bank after
the last one written. Inside a segment the banks are therefore written in
turn, at most two a cycle, and no bank is asked for more than one word per
write slot. The first beat of a segment resumes its open PDU in a bank set by
that connection's earlier words, so at a connection switch its words can meet
those of the beat before in the same banks, and they wait in the staging write
buffer. A new PDU that starts in a segment's last beat starts one or two banks
on, in whichever took fewer words in the last three passes that wrote, and by
turns on a tie. Each bank writes one word every second cycle. With 128-byte
PDUs every second word is written twice, and PDUs on many connections that
begin and end in step would otherwise give one bank two words in every three
cycles.

Connection-state word
~~~~~~~~~~~~~~~~~~~~~

Each connection has 256 bits across the two connection-state macros: macro 0
holds bits 127 to 0 and macro 1 bits 255 to 128. The word holds the
configuration, the open PDU's framing and header fields as captured so far,
its digest residue and its pages. The packing is ``conn_state_t`` in
``rxv_conn_state_pkg``, and bits 255 to 251 are written as 0.

Positions are byte offsets from lane 0 of the PDU's first word, so bits 5:0
give the lane and the bits above give the word. Until PLEN is complete the
fields of bytes 8 to 15 hold the bytes 2 to 7 taken so far, and HLEN, PDO and
PLEN are later taken from the positions. The residue serves the header digest
and then the data digest, which never overlap in time, and always stands as if
the word were zero after the last byte taken, so a resumed word continues it
without a shift.

=============  =======  =====================================================
field          bits     meaning
=============  =======  =====================================================
cfg            250:217  configuration (``conn_cfg_t``)
pdu            216      a PDU is open
live           215      its completion record is still to come
framed         214      PLEN is in and the positions are valid
fault          213      framing fault; bytes are discarded until open
partial        212      the last word taken ended below lane 63
paged          211      the PDU holds its first page
hrun_begun     210      the header digest run has started
hrun_ok        209      HDGSTF, HLEN of 8 or more, and the digest within PLEN
hcheck_done    208      the header digest has been compared
hdgst_ok       207      result of that comparison
hdr_sent       206      the header record has been sent
drun_ok        205      DDGSTF, and PDO past the header digest and byte 7,
                        with room for the data digest
start_lane     204:199  lane of the PDU's first byte
word           198:190  word of the PDU taken last
last_at        189:175  position of the last byte (PLEN - 1)
hend_at        174:166  position of the last header digest byte (HLEN + 3)
rec_at         165:157  position that completes the header record
data_at        156:148  position of PDO
residue        147:116  CRC32C register of the open run
first_page     115:108  first page of the PDU
cur_page       107:100  page of its last word
start_bank     99:98    bank of its first word
ptype          97:90    header byte 0
flags          89:82    header byte 1
id_bytes       81:50    header bytes 8 to 11
datao          49:18    header bytes 12 to 15
datal          17:0     DATAL bits 16:0, and bit 17 set for any higher bit
=============  =======  =====================================================

Digest
~~~~~~

The digest works on the word ahead of the parse. Every kept byte adds a 32-bit
term to the CRC32C register, a fixed linear function of the byte and its lane,
taken as if the word were zero after lane 63, so a residue always ends at the
end of the word and a resumed word continues it without a shift. The residue of
an open run is kept in the connection state.

The suffix of lane ``k`` is the sum of the terms of lanes ``k`` to 63, and a
2,048-bit register holds the 64 suffixes of the word as it enters the parse. A
run that starts at lane ``a`` is ``suffix(a)`` plus a constant for the initial
value, and a run that ends at lane ``e`` with its own digest is correct when it
equals ``suffix(e + 1)`` plus a constant for the CRC32C residue, so every check
is a compare of two 32-bit values. The continuing run's residue is advanced by
64 bytes and added to ``suffix(0)``; only that 32 x 32 matrix sits in the
one-cycle loop. The runs are those of the header, of a PDU's data ending in
the word, and of runs starting in it, so a beat can end one PDU's data and
start the next. The data of two PDUs can start in one word only when the first
ends there, so its run starts by lane 35 and the next one's past lane 23. One
select takes starts up to lane 35 and another those from lane 24 on, and the
open PDU's run uses the second only past lane 35.

Admission
---------

The credit table has 1,024 entries of 128 bits in four macros. ``ttag[1:0]``
selects the macro and ``ttag[9:2]`` the address, so each macro is a lane of
its own. Bits 127 to 95 are written as 0.

=========  =====  ===========================================================
field      bits   meaning
=========  =====  ===========================================================
valid      1      the entry holds credit
conn       8      connection
epoch      4      the connection's epoch when the R2T was taken
cccid      16     command identifier
expected   33     next expected data offset, without the wrap at 2^32
limit      33     R2TO plus R2TL, without the wrap
=========  =====  ===========================================================

The credit left is the limit less the expected offset, and DATAO is compared
with the expected offset modulo 2^32. Keeping the limit instead of the credit
left means that an admitted header only moves the expected offset to its own
end (DATAO plus DATAL, added up in the header stages), so no adder sits in the
one-cycle credit loop. A header has room when its end, plus 2^32 if the
expected offset has passed 2^32, is at most the limit, and the entry becomes
invalid when the expected offset reaches the limit.

Each lane is an in-order pipeline of operations, one a cycle: S0 selects the
operation (a sweep step in its reserved slots, then an R2T, a header, a sweep
step and a reset-walk step) and drives the macro's pins with it, S1 finds the entry
and compares it, S2 updates it, S3 registers the decision. Every input of the
select is a register, the header's being the ingress header queue, so no
address register sits between the select and the macro. S1 takes the entry
from the read, overridden by the write-back queue, unless the operation before
it is on the same entry, which then needs no read. For that case the
comparisons are made against the entry register twice, once as if the header
at S2 were refused and once as if it were admitted, and the decision at S2
picks one. The loop that carries credit from one header to the next on the
same tag, in back-to-back cycles, is therefore a decision and a select, from
registers to registers. The entry register holds the entry as the operation at
S2 leaves it, and after that the last result, so it also forwards the entry to
a later operation on the same tag. Write-backs go to the macro in free slots,
so the queue at S1 holds every copy newer than the read. The queue is searched
at S0 for each address that can issue, and the search of the operation that
issues is registered for S1.

The header format checks (reasons 1 to 3, and the in-capsule limit) run at S1
from fields held in the header queue, so that only shallow compares sit between
the header port and the queue. ``hdr_ready`` follows from the queued head and
the lanes alone. The connection's epoch for an R2T is sampled in the cycle
after the take through a 256-way select split over two registered stages, and
R2TO plus R2TL is added up in the same cycle.

The R2T buffer has two slots and keeps R2Ts in order with the west stream.
Every item from the west input register to the ingress header queue, and every
header in the admission queue, carries the number of R2Ts taken before it,
modulo 4, and each slot keeps that count as it stood at its own take. An item
taken in the R2T's cycle thus carries the R2T's own count. The older R2T enters
S0 once no item with its count is left ahead of S0. Without a header at S0 a
registered compare over the ingress and the queue decides, at the earliest
three cycles after the take, when the epoch and the limit are in. A header
waiting at S0 with another count shows that every earlier item has passed, and
the R2T then goes first, while that header is held in every lane, since the
younger R2T may be on its tag and goes only after the older one. Only the two
buffered R2Ts can hold items back, and every earlier item has passed S0 before
the older of them enters, so the counts ahead span at most three values and
modulo 4 cannot alias. A fixed wait cannot give this order, because a header
can reach S0 late (a lane-60 header in a write slot of the connection-state
macros, or headers held at S0 by a sweep). The wait has no bound of its own: it
lasts while an earlier header waits, under east backpressure for example.

A sweep step is one operation in all four lanes: it reads address ``i`` and
clears the entry if it is valid, belongs to the torn-down connection and has an
older epoch. Because it passes the lane in order with R2T writes and header
updates, the read and the clear act as one, and an R2T taken in between is
never erased. The sweep starts clearing only when the ingress reports that it
has passed the teardown (``td_done``) and every header that was then in the
header queue or on offer at the port has entered a lane. A header that
completed before the teardown is thus decided against its credit as it stood,
and such a PDU is dropped as FENCED at release rather than for its tag. The
sweep also waits until every R2T held in the R2T buffer at ``sw_start`` has
passed S2. Such an R2T may carry the old epoch, and written behind the sweep's
step on its address it would survive the teardown and match a PDU once the
epoch wraps. During
a sweep, every second slot of each macro is reserved for it, and a step also
takes any other slot that no R2T or header wants. The 256 reads and up to 256
writes of each lane therefore take at most 1,050 cycles, and far fewer when
few entries are cleared or the lane has free slots.

Decisions leave in header order: every header goes to the lane of its tag, and
every lane has the same latency. The header digest result arrives with the
header record.

Staging
-------

Sixteen macros form four banks of four, one 512-bit word per bank address. A
page is one address across the four banks, so 256 pages hold 1,024 words
(64 KB). A PDU's word ``k`` lies in bank ``(b + k) mod 4``, where ``b`` is the
PDU's start bank as the Core pipeline section gives it (the bank after the last
one written, or for a PDU that starts in a segment's last beat one or two banks
on); its page
changes each time the bank wraps to 0. Pages are linked by a 256 x 8 table in
flip-flops, and free pages form a linked list of their own, so a released
PDU's chain is returned in one step. The allocator keeps the next free pages
ready in a small buffer, so that two pages can be taken in one cycle.

Even cycles are write slots and odd cycles read slots, and each bank takes at
most one word in a slot. Words wait in a shared write buffer with a queue for
each bank, because two connections that resume long PDUs alternately can ask
for the same bank in every slot. A PDU counts as complete only when all its
words have been written.

The write buffer holds one word per bank for its next write slot, and three
spill words shared by the four banks, which each bank takes oldest first. A
bank whose held word is written in the current slot, and which has no spilled
word, takes a new word directly. A request is taken when two spill words are
free at the end of the cycle, counting those that move into their banks in it,
because a spilled word can be replaced at the same edge. The request's own
banks are not looked at, so that ready comes from staging registers alone.

Every release taken from the tracker holds one of eight places in a release
table until its last beat has left. It is read as one or two segments (a
capsule's SQE, then the payload), each a run of consecutive words. A word that
holds both the end of the SQE and the start of the payload is read once, with
the payload. The SQE stage copies it and leaves it in its queue for the first
payload beat. In every
read slot each bank with room takes the earliest word that it still owes,
looking at the next four words of the segment being read and of the one behind
it. A bank in which the first segment still owes a word serves none of the
second, so every bank gets its words in stream order, and the second segment
fills the banks that the first leaves free. Two segments a slot let the reads
run ahead of the east port after a stall.

Read words wait in a queue of three words per bank. A word holds its entry for
at least two read slots, and PDUs at lane 12 on interleaved connections read
two of the four banks in every slot. With two entries per bank the east port
then gives 0.76 beats per cycle; three give full rate. The consumer takes a
release's payload words in order, two for its first beat and one for each later
beat, and rotates them so that the payload starts in lane 0. A release's pages
return to the free list once its last word has been taken.

A capsule's SQE does not pass through the consumer. Its one or two words are
taken into an SQE stage in the cycle in which the capsule becomes the release
being consumed, which at full rate is the cycle in which the release ahead of it
makes its last beat. Those words then lie behind the words of that beat in the
same banks, so the SQE stage reads each bank's head entry or the one behind it,
and a bank can give two words in one cycle. The SQE is rotated to lane 0 on its
way in. A capsule therefore costs the consumer one cycle per data beat only.
With the SQE stage taken, or its words not yet read, the capsule waits to
become the release being consumed, and the consumer idles.

The east port's ready input arrives late in the cycle, so it only selects
between outcomes worked out from registers. The SQE moves whole into the
capsule port when the port is empty or its last beat is taken in that cycle,
and the second half waits behind the first. SQEs back to back therefore leave
with no idle cycle, as two-beat capsules at full rate need.

The east and capsule ports work side by side, each in release order. An SQE
goes into the capsule port whatever the east port holds. The capsule's first
beat in the beat stage, data or none, waits until its SQE has left the SQE
stage in an earlier cycle, so the data enters the east port no earlier than the
cycle in which the first SQE beat is offered. An SQE also waits while the beat
stage holds an earlier PDU's event, so that events keep their place behind the
beats of earlier PDUs without waiting on a later SQE. Each port keeps a flag
that the epoch of the beat it holds has moved on, and the sweep sees a flagged
port beat ahead of the oldest place in the release table. A place is freed
when the last beat of its release enters a port, so the oldest place is always
the release whose beats are still being read. An unflagged port beat belongs
to its connection's current epoch and never holds up a teardown.

Tracker and release
-------------------

The ingress sends one completion record for every PDU that it started, when
its last byte is taken or when it ends it early (NOSPACE, framing fault,
teardown). The tracker keeps ``PENDING_ENTRIES`` records in completion order.
Decisions arrive in header order. A decision for a connection goes to the
oldest entry of that connection that still waits for one, or else into a
per-connection decision register, which the connection's next completion
record takes. The ingress holds a header record until every completion record
queued ahead of it has been taken, so a connection is never more than one
decision ahead and one register per connection is enough. A record whose
header never reached admission expects no decision.

The head entry retires when its decision is in and its words are written. It
moves into the release register together with its connection's epoch as looked
up at that moment, and the outcome is worked out there: released, dropped with
an event, a termination request, or dropped without an event after a framing
fault. Every retired PDU goes to staging with its outcome and drop reason.

The epoch is only 4 bits wide, so a PDU that waits through 16 teardowns of its
connection would find the epoch back at its own value. To avoid that, the
tracker registers every epoch advance (``td_flag`` and its connection) and
compares it in the next cycle with the connection of every entry and of a
record taken in that cycle. A match sets a fenced mark, which moves with its
entry and goes into the release register at retirement, where it drops the PDU
as FENCED like a changed epoch. The release register is compared too while it
waits for staging, and a match there turns its outcome into a FENCED drop
before staging takes it. Every record of that connection that is in the
tracker then began before the advance, because the advance clears state-valid
and the connection completes no new PDU until it is opened again.

Staging raises the PDU events and keeps the released and dropped counts, so that
events and beats leave in one order. A PDU without beats passes the beat stage
only when the east and capsule ports are empty, so its event follows every beat
of the PDUs before it. Staging reports each PDU back to the tracker, in order,
when it leaves the beat stage.

A release whose epoch changes after retirement but before its first beat has
entered a port is dropped whole as FENCED, with its event. For a capsule this
is decided in the SQE stage, and a capsule whose SQE is dropped there has its
data dropped in the beat stage and its event raised after the last one. One
that has started is cut as the interface note describes: the beat on offer
completes and an abort beat ends it. A capsule whose SQE has gone to the
capsule port completes it. If none
of its data has reached the east port, the data is dropped without a beat.
Once the first data beat has been loaded into the east port, the data is cut
like H2C data, with the abort beat.

The epochs of the release in the beat stage and of the one being consumed are
looked up from registers in every cycle, and a difference marks the release's
place in the release table. The SQE stage reads the marks of its release's
place, and those two lookups while its release is the one being consumed or
in the beat stage. Releases further back are not looked up, so
staging keeps its own registered copy of each epoch advance and marks every
place of that connection, and a release taken from the tracker in that cycle.
A marked release is cut in the same way as one whose epoch has changed, so a
release that waits behind a held east port through 16 teardowns is still
dropped.

Teardown
--------

``rxv_sweep`` runs one teardown at a time. It takes the request from the
registers, advances the epoch and clears state-valid when the ingress takes the
teardown into its pipeline, in order with the west stream. The ingress ends the
open PDU on the live state, so its pages have one owner, the tracker entry.
The sweep then starts the credit sweep and waits for it, for the ingress, and
for the release side to hold no old-epoch beat, and raises the event.

Resets
------

A core reset clears every core register. After it, the admission unit walks the
256 addresses of its four macros and writes invalid entries, and the core
reports ready. The connection-state macros are not cleared: state-valid flags
cover them. Staging macros need no clearing.

Clocks
------

``clk`` enters at the northeast corner, far from the ingress logic and the
staging banks, which hold most of its sinks. The tree is rooted at the pin, with
a buffered trunk on M6 and M7 toward the southwest and matched taps for the
regions nearer the pin. The SRAM clock pins hang on the register tree and are
balanced with the flip-flops. The targets are insertion delay at most 350 ps
from the pin and skew at most 80 ps over flip-flops and SRAM clock pins
together, on late arrivals at SS with the 5% OCV derate of the timing checks,
as the requirements set them. The design review budgeted the trunk without the
derate, which adds 5% to every arrival. ``apb_clk`` enters on the south edge
and has its own small tree.

As built, the trunk drops from the pin to the middle band and runs west along
it. The core is cut into strips 50 um wide, and each strip has a tap on either
side of the band, 16 taps in all, each with its own tree. The two westmost
strips, the farthest from the pin, are fed by an express line: a second chain
of buffers from the corner below the pin that carries no taps on its way. Taps
nearer the pin get delay cells until their latest arrival meets that of the
farthest regions. Every clock gate takes the strongest gate cell, and the SRAM
clock buffers are hung before the taps are matched, each aimed at the mean
arrival of its own region's flip-flops. The tree's cells are kept as built
through timing repair, which would otherwise resize them and move the matched
arrivals. The trunk has double spacing at the layer's own width, since the
router keeps no wider rule on M2 to M7.

Floorplan
---------

The core is about 350 x 220 um, long east-west, at 52% starting utilization
counted as standard cells plus macros over the core. The macros stand in two
rows, flush with the north and south core edges, with a band of about 52 um
between them for the datapath. Each facing pair has one macro mirrored, so the
pin edges share a channel of about 16 um that holds the macros' input and output
registers. The credit macros have none: their lanes' select drives the pins,
and the read data goes straight into the compare.

===================  ==========================================================
region               contents
===================  ==========================================================
west band            west input registers and skid buffer
south row            connection-state pair, then staging banks 0 and 1
north row            staging banks 2 and 3, then the credit table under the
                     ``r2t_`` pins
middle band          ingress and digest, staging slots, admission near the
                     credit pairs, tracker, release, east output registers
southeast corner     APB registers, crossing, flags and epochs, sweep
===================  ==========================================================

RTL freeze
----------

The RTL is frozen from the first full pass onward, and later changes need a
reason from a report, a review or a failing test. The netlist came out at about
three times the planned cell count (see the README), so the frozen outline is
larger than the 350 x 220 um planned above. It stays at 52% starting
utilization and close to 1.6:1.

=====================  ==============================
item                   frozen value
=====================  ==============================
core                   405.702 x 253.800 um, 102,967.2 um2
die                    407.862 x 255.960 um, 104,396.4 um2
core to die margin     1.08 um (four rows) on each side
utilization, routed    58.62% (cells, taps and macros over the core, run 007)
=====================  ==============================

Pins stay where the floorplan puts them: ``tcp_`` on the west edge, ``dma_``
on the east edge, ``cap_``, ``evt_`` and then ``r2t_`` (above the credit
pairs) from west to east along the north edge, ``apb_``, ``rst_n`` and
``scan_en`` in the east half of the south edge, and ``clk`` on M7, 6 um from
the northeast corner. The south edge is cut into 16 equal slots, one per scan
chain from west to east, with the chain's input in the west half of its slot
and its output in the east half. Horizontal pins use M4 and M6, vertical
pins M5 and M7.

Test
----

Full scan with 16 chains, each of one clock domain, stitched by location after
the first placement. ``scan_in`` and ``scan_out`` are declared in the RTL, with
the outputs tied low until stitching. In mode ``shift`` both clocks run at
100 MHz and the clock gates are held open by ``scan_en``.
