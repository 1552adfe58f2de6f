sailor-rxv interface
====================

sailor-rxv receives the reassembled host-to-controller TCP byte stream of up to
256 NVMe/TCP connections, checks every PDU, and hands accepted payload to host
write DMA and accepted command capsules to the command processor. This note
gives what is seen at the ports and registers. It is complete enough to build a
testbench and a reference model from, and where two requests can meet on one
resource it gives the outcome or says that the order is free.

Clocks and resets
-----------------

=============  =========  ==================================================
signal         domain     meaning
=============  =========  ==================================================
``clk``        core       1.0 GHz. Every port except ``apb_*`` is on it.
``rst_n``      core       Active low, asynchronous at the pin, synchronized
                          inside. Resets the core domain alone.
``apb_clk``    APB        100 MHz, asynchronous to ``clk``.
``apb_rst_n``  APB        Active low, asynchronous at the pin, synchronized
                          inside. Resets the APB domain alone.
=============  =========  ==================================================

The reset of each domain is described under `Resets`_.

Handshakes
----------

Every stream port uses valid and ready. A transfer happens in a cycle where
both are high. Once an output's valid is high, the output holds valid and every
data signal until the transfer. An input must do the same. ``tcp_ready`` and
``r2t_ready`` come from flip-flops and do not depend on ``tcp_valid`` or
``r2t_valid`` in the same cycle. ``dma_ready``, ``cap_ready`` and ``evt_ready``
may change in any cycle.

Ports
-----

West, from the TCP offload engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ==============================================
port                 dir    meaning
===================  =====  ==============================================
``tcp_valid``        in     a beat is offered
``tcp_ready``        out    the block takes a beat
``tcp_data[511:0]``  in     one 64-byte stream word, byte ``i`` in bits
                            ``8i+7:8i`` (lane ``i``)
``tcp_keep[63:0]``   in     lanes that hold new bytes of this beat
``tcp_conn[7:0]``    in     connection number, constant within a segment
``tcp_sos``          in     first beat of a segment
``tcp_eos``          in     last beat of a segment
===================  =====  ==============================================

The stream rules are part of the integration contract:

* A connection's bytes arrive in order. The byte at stream offset ``s`` of a
  connection travels in lane ``s mod 64``.
* A segment is the beats of one connection from ``tcp_sos`` to ``tcp_eos``
  (both on a one-beat segment). The connection changes only between segments.
* ``tcp_keep`` marks contiguous lanes. Every beat between the first and the
  last of a segment is full. The first beat may start above lane 0 and the last
  may end below lane 63.
* A segment that ends inside a stream word is resumed by a segment that starts
  with that same word again, its earlier bytes unchanged and not marked by
  ``tcp_keep``. Unmarked lanes of any other beat are ignored.
* A beat of a connection that is not open (see `Connection commands`_) is taken
  and discarded, and counted in ``BEATS_DISCARDED``.

Full rate is one beat per cycle. It holds for PDUs of 128 bytes or more at any
lane alignment, with segments of two beats or more, over any number of
connections, while staging has room. For H2C data it also needs the payload to
take no more east beats than the PDU takes west beats (DATAL / 64, rounded up,
at most PLEN / 64), because every payload starts a new east beat. A beat that
holds the ends of two PDUs, a PDU shorter than 128 bytes, a PDU whose HLEN
differs from the table's, or a one-beat segment may cost one cycle.

The rule holds PDU by PDU. A PDU's east beats fall due when its last byte is
taken, and the complete PDUs that Capacity counts can wait for the east port.
When many connections end PDUs together whose east beats exceed the west beats
that bring them, over an east port that is already full, the west port waits
once that is exhausted. For example, 64 connections that each end a capsule
with three east beats at once, over 128-byte H2C data, cost about 42 cycles.

A teardown sweep takes every second slot of each of the four credit table
macros until it ends, at most 1,050 cycles after it starts. The two low bits of
TTAG select the macro, so H2C data headers whose tags share those bits then get
one slot in two, and short H2C data PDUs on one macro can hold ``tcp_ready``
low for part of the sweep (about a quarter of its cycles for two-beat PDUs).
Full rate is not promised while a sweep runs.

East, to host write DMA
~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ==============================================
port                 dir    meaning
===================  =====  ==============================================
``dma_valid``        out    a payload beat is offered
``dma_ready``        in     the DMA takes it
``dma_data[511:0]``  out    payload bytes, the PDU's first payload byte in
                            lane 0 of its first beat
``dma_keep[63:0]``   out    valid lanes, all on every beat but the last,
                            contiguous from lane 0 on the last
``dma_desc[95:0]``   out    descriptor, the same on every beat of a PDU
                            except the abort bit
``dma_last``         out    last beat of a PDU
===================  =====  ==============================================

The descriptor:

=======  ==========  ====================================================
bits     field       meaning
=======  ==========  ====================================================
7:0      conn        connection
9:8      kind        0 H2C data, 1 in-capsule data of a command capsule
25:10    cid         CCCID of an H2C data PDU, command identifier of a
                     capsule (SQE bytes 2 and 3)
35:26    ttag        transfer tag (H2C data), 0 for a capsule
67:36    offset      DATAO (H2C data), 0 for a capsule
83:68    length      payload bytes of the PDU
84       last_pdu    the H2C data PDU's LAST_PDU flag (FLAGS bit 2),
                     0 for a capsule
85       abort       the PDU was cut by a teardown; set only on the
                     terminating beat described under `Teardown`_
89:86    epoch       the connection's epoch when the PDU arrived
95:90    reserved    0
=======  ==========  ====================================================

North, R2T issue from the transmit path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ============================================
port                   dir    meaning
=====================  =====  ============================================
``r2t_valid``          in     an R2T was sent to the host
``r2t_ready``          out    the block takes it
``r2t_conn[7:0]``      in     connection
``r2t_ttag[9:0]``      in     transfer tag, the credit table index
``r2t_cccid[15:0]``    in     command identifier
``r2t_offset[31:0]``   in     R2TO, the first expected data offset
``r2t_length[31:0]``   in     R2TL, bytes credited
=====================  =====  ============================================

Each R2T writes the credit entry of its tag: valid, connection, the
connection's epoch at the time it is taken, CCCID, expected offset and remaining
length. An R2T on a tag whose entry is still valid overwrites it and is counted
in ``R2T_OVERWRITES``. An R2T with ``r2t_length`` of 0 writes an invalid entry.

The block holds two R2Ts that have not yet taken effect. An R2T takes effect
once every header that completed in the R2T's cycle or earlier (see `Checks`_)
has been decided, so ``r2t_ready`` can stay low for as long as such a header
waits, for example while the east port is held.

North, capsules to the command processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ==============================================
port                 dir    meaning
===================  =====  ==============================================
``cap_valid``        out    a capsule beat is offered
``cap_ready``        in     the command processor takes it
``cap_data[255:0]``  out    32 bytes of the SQE, byte ``i`` in bits
                            ``8i+7:8i``
``cap_conn[7:0]``    out    connection
``cap_last``         out    second and last beat of the SQE
===================  =====  ==============================================

Every admitted command capsule gives exactly two beats: SQE bytes 0 to 31, then
32 to 63 with ``cap_last``. Its in-capsule data, if any, follows on the east
port with kind 1. The first data beat is offered no earlier than the cycle after
the first ``cap_`` beat is first offered, and may be offered and taken before
either SQE beat is taken. The command processor must therefore not take a
taken SQE as a sign that its data has reached the host.

North, events
~~~~~~~~~~~~~

===================  =====  ==============================================
port                 dir    meaning
===================  =====  ==============================================
``evt_valid``        out    an event is offered
``evt_ready``        in     the consumer takes it
``evt_data[63:0]``   out    the event
===================  =====  ==============================================

=======  ==========  ====================================================
bits     field       meaning
=======  ==========  ====================================================
63:60    kind        1 PDU dropped, 2 termination request received,
                     3 teardown done, 4 connection framing fault
59:56    reason      drop reason (kind 1), else 0
55:48    conn        connection
47:44    epoch       the PDU's epoch (kinds 1 and 2), the new epoch
                     (kind 3), the current epoch (kind 4)
43:36    type        PDU type byte (kinds 1, 2 and 4), else 0
35:20    cid         CCCID (H2C data), command identifier (capsule),
                     FES (termination request), else 0
19:10    ttag        transfer tag (H2C data), else 0
9:0      reserved    0
=======  ==========  ====================================================

No event is lost. While ``evt_ready`` is low the events wait, and the units
that raise them stall, so a consumer that stops taking events will in time stop
the west port. Drop and termination events leave in the order in which their
PDUs completed, which is also the release order of the east and capsule ports.
A PDU's event is offered only after every beat of every PDU that completed
before it has been taken on both ports, and beats of later PDUs may be taken
before the event is. When two units
raise an event in the same cycle, teardown done goes first, then a framing
fault, then the PDU event. Otherwise the order between kinds is free.

South, APB
~~~~~~~~~~

Standard APB (AMBA 3) on ``apb_clk``. ``apb_pready`` may be held low while an
access to a core register crosses to ``clk`` and back. An access to ``STATUS``
takes two wait cycles, so that it shows a core reset that ended before its
setup phase. ``apb_pslverr`` is
given with ``apb_pready`` as the register table says. Byte strobes are not
supported: every write writes the whole register.

Scan
~~~~

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` serve scan test only. In
functional mode ``scan_en`` is 0 and ``scan_out`` is undefined.

PDUs
----

The block parses the host-to-controller PDUs of NVMe/TCP. Every PDU starts
with the common header: byte 0 PDU type, byte 1 FLAGS, byte 2 HLEN, byte 3
PDO, bytes 4 to 7 PLEN, little endian. A PDU is laid out as its header (HLEN
bytes), a header digest if present (4 bytes), padding, data from PDO to the
data digest, and a data digest if present (the last 4 bytes). FLAGS bit 0
(HDGSTF) and bit 1 (DDGSTF) say whether the digests are present.

====================  ======  =====  ======================================
PDU                   type    HLEN   payload
====================  ======  =====  ======================================
command capsule       0x04    72     SQE (header bytes 8 to 71) to
                                     ``cap_``, in-capsule data to ``dma_``
H2C data              0x06    24     data to ``dma_``
termination request   0x02    24     none; reported as an event
====================  ======  =====  ======================================

H2C data header fields: CCCID bytes 8 and 9, TTAG bytes 10 and 11 (bits 9:0
used, the rest must be 0), DATAO bytes 12 to 15, DATAL bytes 16 to 19.
Termination request: FES bytes 8 and 9. Capsule: command identifier in header
bytes 10 and 11.

Digests are CRC32C (polynomial 0x1EDC6F41 reflected, initial value
0xFFFFFFFF, final complement), stored little endian. The header digest covers
header bytes 0 to HLEN-1, the data digest covers the data from PDO up to the
digest.

Framing
~~~~~~~

PLEN alone decides where the next PDU starts. A PLEN below 24 or above 16,640
makes framing impossible. The connection then takes a framing fault: one event
of kind 4 is raised, the open PDU is dropped without an event, and every later
byte of the connection is discarded until the connection is opened again or
torn down.

Checks
~~~~~~

A PDU is admitted when every check below passes. The first check that fails
gives the drop reason, and the PDU is dropped with one event of kind 1.

======  ==========  =========================================================
reason  name        the check that failed
======  ==========  =========================================================
1       HDGST       header digest (when HDGSTF is set); it fails too when
                    PLEN is below HLEN plus 4 or HLEN is below 8
2       TYPE        the type is one of the three above
3       FORMAT      HLEN as in the table; for a capsule or H2C data, HDGSTF
                    equal to the connection's header digest enable, and with
                    data, DDGSTF equal to the data digest enable and PDO at
                    least HLEN plus the header digest and at most PLEN minus
                    the data digest; a capsule without data has PDO 0 and
                    DDGSTF 0 and PLEN equal to HLEN plus the header digest;
                    a capsule with PDO other than 0 is one with data, and
                    one whose data is empty is released with its SQE alone;
                    H2C data has data, TTAG bits 15:10 zero and DATAL equal
                    to its data length; a termination request has FLAGS 0
                    and PLEN at most 152
4       TAG         (H2C data) the credit entry of TTAG is valid and belongs
                    to this connection
5       EPOCH       (H2C data) the entry's epoch equals the PDU's epoch
6       CCCID       (H2C data) CCCID equals the entry's
7       OFFSET      (H2C data) DATAO equals the entry's expected offset
8       LENGTH      (H2C data) DATAL at most the remaining length and at most
                    the connection's MAXH2CDATA; (capsule) the in-capsule
                    data at most the connection's in-capsule limit
9       DDGST       data digest (when DDGSTF is set)
10      FENCED      the connection's epoch has changed since the PDU arrived,
                    or an open command ended the PDU
11      NOSPACE     staging had no free page while every held page belonged
                    to an open PDU
======  ==========  =========================================================

Offsets are compared modulo 2^32. When an H2C data PDU passes checks 1 to 8, its credit entry
is updated at once:
the expected offset grows by DATAL and the remaining length shrinks by DATAL.
An entry whose remaining length reaches 0 becomes invalid. A later data digest
failure does not restore the credit. A PDU that fails checks 1 to 8 leaves the
entry unchanged.

Admission is decided in the order in which the PDUs' headers complete. A
header completes with its last byte, or with the last byte of its header digest
when HDGSTF is set. An R2T is ordered by the cycle of its handshake: a header
that completed in that cycle or earlier is decided against the entry as it was
before the R2T, and a later header against the entry that the R2T wrote.

A PDU is a PDU of its connection's epoch at the time its first byte arrived. A
termination request that passes checks 1 to 3 raises one event of kind 2 and
releases nothing, unless its epoch is no longer the connection's current one
when its release starts. It is then dropped as FENCED.

Release
~~~~~~~

A PDU is complete when its last byte has been taken. Complete PDUs are released
or dropped strictly in the order in which they completed. A PDU is released
when its admission and data digest have passed and its epoch is still the
connection's current one at the moment its release starts. Releasing an H2C
data PDU offers its data on the east port. Releasing a capsule offers its SQE
on the capsule port and its in-capsule data on the east port, no earlier than
the cycle after the first SQE beat is offered. The east and capsule ports each keep release order and otherwise run side
by side, so an east beat of a later PDU can be taken while an earlier capsule's
SQE waits for ``cap_ready``. The east port runs ahead of one such capsule only:
while a second capsule waits behind it, later east beats wait for
``cap_ready`` too. A PDU with no
payload (a termination request) releases nothing. Payload waits in staging
until its data digest has passed, so no byte of a dropped PDU ever leaves the
block.

Capacity
~~~~~~~~

Staging holds 256 pages of four 64-byte words. A PDU's words are the stream
words that hold its bytes, so a word shared by two PDUs is held twice. A PDU
that starts in bank ``b`` uses ``b`` empty word places on its first page.
Pages are taken as words arrive and returned when the PDU is released or
dropped. When no page is free, a beat waits while any complete PDU still holds
a page. When every held page belongs to an open PDU, the open PDU that needs
a page is dropped (NOSPACE), its pages are freed and its later bytes are
discarded. The tracker holds ``PENDING_ENTRIES`` (12) complete PDUs. When it is
full, the west port waits. Releases under way hold their pages as well, and so
do complete PDUs in the stages ahead of the tracker. With every output held,
one connection that sends H2C data PDUs from lane 0 in segments of two whole
beats or more fills the block after ``PENDING_ENTRIES`` plus 22 complete PDUs
of 32 bytes (34 with 12 entries), and ``PENDING_ENTRIES`` plus 17, 13 and 11
of 64, 128 and 256 bytes; the west port then waits. The count depends on how
many PDU ends the taken beats carry, so other segmenting and several
connections change it by a few PDUs.

Connection commands
-------------------

Each connection has an enable, a state-valid flag and a 4-bit epoch, and a
configuration: in-capsule data limit (bytes), MAXH2CDATA (bytes), and the
header and data digest enables. A connection is open when both its enable and
its state-valid flag are set.

=========  ==============================================================
command    effect
=========  ==============================================================
open       writes the configuration, ends the connection's open PDU if
           it has one (the PDU is dropped with its event, as FENCED
           unless its header has already failed a check, whose reason
           it keeps), starts the parse at a PDU boundary (the next taken
           byte of the connection is the first byte of a PDU), and sets
           enable and state-valid
configure  writes the configuration and keeps the parse state
disable    clears enable; beats of the connection are then discarded
=========  ==============================================================

A command uses ``CONN_SEL``, ``CONN_ICD``, ``CONN_MAXH2C`` and ``CONN_FLAGS``
as they were at its ``CONN_CMD`` write, although it enters the west stream
later. It takes effect in order with the west stream: a segment whose first
beat was taken before the command is parsed with the old settings, and one
taken after it with the new ones. A configure command on a connection whose
segment is in flight therefore applies from the next segment, and the
write-back of the segment in flight does not undo it. A PDU is checked with the
settings in force when its header completes (see `Checks`_).

Teardown
--------

Firmware quiesces the connection's transmit path, then writes its number to
``TEARDOWN``. The block then:

1. advances the connection's epoch (modulo 16) and clears its state-valid
   flag when the teardown enters the west stream at a segment boundary, as a
   command does;
2. ends the connection's open PDU, which is later dropped as FENCED unless its
   header has already failed a check;
3. clears every credit entry of the connection whose epoch is older than the
   new one;
4. waits until no beat of an older epoch of the connection is on offer at
   the east or capsule port;
5. raises ``STATUS.td_done`` and an event of kind 3.

From step 1 on, no PDU of the old epoch starts its release. A release of the
connection that already started is cut: the beat on offer is completed, and if
it was not the last, one more beat follows with ``dma_last`` set, the abort
bit set, ``dma_keep`` 0 and ``dma_data`` 0. A capsule whose first SQE beat has
been offered completes both beats. Its in-capsule data is dropped if none
of it has reached the east port, and is otherwise cut in the same way. Under full
load, with the ready inputs held high, the event comes at most 2,000 cycles
after the ``TEARDOWN`` write. A ready input held low holds step 4, and with it
every later teardown. Step 1 waits while a segment on the west port stays open
or the west port is held, for example inside a segment by a full tracker behind
a held east port.

A PDU that step 2 ends before its whole header has arrived is dropped as FENCED
too. Its event carries kind, reason, conn, epoch and type as for any other
drop, while its cid and ttag fields are undefined and must be ignored.

A PDU that completed before step 1 is decided against its credit as it stood before step 3,
so it is dropped as FENCED, not TAG. An R2T taken after step 1 carries the new
epoch. Step 1 can come after the ``TEARDOWN`` write has completed, and an R2T
taken between the two carries the old epoch and is cleared. An R2T on a tag
being swept is ordered with the sweep: the sweep clears only an entry of the
old epoch, so an R2T taken after step 1 is never cleared by it.

Registers
---------

Addresses are byte addresses. Unlisted addresses read 0 and ignore writes
without an error. Bits outside a register's fields read 0. A write to an RO
register and a read of a WO register do nothing, and the read returns 0. Such
an access ends with no error other than those given below. Registers marked
core are kept in the core domain and cross to ``clk`` on every access.

=======  ================  ======  =====  ===================================
address  name              access  core   meaning
=======  ================  ======  =====  ===================================
0x000    ID                RO      no     0x52580001
0x004    STATUS            RO      no     bit 0 core_ready, bit 1 cmd_busy,
                                          bit 2 td_busy, bit 3 td_done,
                                          bits 15:8 td_conn. cmd_busy is 1
                                          from the end of a CONN_CMD write
                                          until its command has entered the
                                          west stream at a segment
                                          boundary, and reads 0 within two
                                          APB cycles after that.
0x008    STATUS_CLR        WO      no     write 1 to bit 3 clears td_done
0x010    CONN_SEL          RW      no     bits 7:0 connection for the next
                                          command or state read
0x014    CONN_ICD          RW      no     bits 15:0 in-capsule data limit
0x018    CONN_MAXH2C       RW      no     bits 15:0 MAXH2CDATA
0x01C    CONN_FLAGS        RW      no     bit 0 header digest enable,
                                          bit 1 data digest enable
0x020    CONN_CMD          WO      yes    bits 1:0 command: 1 open,
                                          2 configure, 3 disable. 0 is
                                          ignored without an error.
0x024    TEARDOWN          WO      yes    bits 7:0 connection
0x028    CONN_STATE        RO      yes    of CONN_SEL: bit 0 enable,
                                          bit 1 state-valid, bits 7:4 epoch
0x040    PDUS_RELEASED     RO      yes    PDUs whose release started (one
                                          that a teardown later cut, and a
                                          capsule whose data a teardown
                                          dropped after its SQE left,
                                          included) and termination
                                          requests that raised an event of
                                          kind 2; wraps
0x044    PDUS_DROPPED      RO      yes    PDUs dropped with an event of
                                          kind 1, not one that a framing
                                          fault ends; wraps
0x048    BEATS_DISCARDED   RO      yes    beats of connections that are not
                                          open, not bytes discarded after a
                                          framing fault or NOSPACE; wraps
0x04C    R2T_OVERWRITES    RO      yes    R2Ts that overwrote a valid
                                          entry; wraps
=======  ================  ======  =====  ===================================

The APB-domain registers reset to 0 with ``apb_rst_n``. ``STATUS.core_ready``
is 1 once the core is out of reset and has cleared the credit table.

An access to a core register completes once the core has taken it. It ends with
``apb_pslverr`` when the core is not ready (in reset, or clearing the credit
table after reset), and a ``TEARDOWN`` write ends with ``apb_pslverr`` when a
teardown is already in progress. The core decides the error when it takes the access, so an access that reaches the core after the
clearing is served even while ``STATUS.core_ready`` still reads 0; during a core reset the APB side
ends a core access with ``apb_pslverr`` without waiting for the core. One core access is in flight
at a time, so APB orders them. A ``CONN_CMD`` write and a ``TEARDOWN`` write for one
connection take effect in the order of the APB writes.

While a command or a teardown waits to enter the west stream, a further
``CONN_CMD`` or ``TEARDOWN`` write or a ``CONN_STATE`` read holds
``apb_pready`` low until it has entered. That lasts while a segment on the west
port stays open or the west port is held. Firmware that must not stall the bus
reads ``STATUS.cmd_busy`` first, and after a ``TEARDOWN`` write
``STATUS.td_busy``.

Resets
------

Each reset acts two to three cycles of its own clock after its pin falls,
because it passes a two-flop synchronizer. In those cycles ``tcp_ready`` and
``r2t_ready`` can still take a beat or an R2T, which the core reset then loses,
and ``apb_pready`` can still rise.

A core reset alone (``rst_n``) clears the pipeline, the tracker, the page
allocator, the counters, and every connection's enable and state-valid flag.
Epochs are cleared to 0. After the reset ends, the core clears the 1,024 credit
entries, which takes 256 cycles. Until then ``tcp_ready`` and ``r2t_ready`` stay
low and every output valid stays low. However short the reset,
``STATUS.core_ready`` reads 0 from the first APB access after it ends until
the clearing is done. Firmware then opens each connection again. A beat or R2T
offered in the first cycle after the reset ends waits until the clearing is
done. A core access during a core reset or the clearing ends with
``apb_pslverr``.

An APB reset alone (``apb_rst_n``) clears the APB-domain registers and abandons
any core access in flight; the core keeps its configuration, connections and
traffic. A command that the core had already taken when the APB reset came
stays in effect. The first access after the APB reset ends is served
normally.
