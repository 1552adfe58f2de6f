sailor-rxv integration notes
============================

The chip carries two copies of sailor-rxv, one for each 400GbE port. Each copy
sits between the TCP offload engine (west), host write DMA (east), the
transmit path and the command processor (north), and the firmware's APB bus
(south). The ports and registers are specified in the interface note
(sailor-rxv interface). These notes cover what the neighbours and firmware must
do for the block to work at its rated throughput.

West stream rules
-----------------

The offload engine must keep to these rules. They let the block keep every
connection's resume state in its connection-state word, and the block does not
check them.

* A connection's bytes arrive in order, and the byte at stream offset ``s``
  travels in lane ``s mod 64``.
* A segment carries one connection from ``tcp_sos`` to ``tcp_eos``. The
  connection changes only between segments.
* ``tcp_keep`` marks contiguous lanes, and every beat inside a segment is full.
* A segment that ends inside a stream word is resumed by a segment that starts
  with that same word again, with its earlier bytes unchanged and unmarked.
* A connection's first byte after it is opened is the first byte of a PDU.

Full rate, one beat per cycle, holds for PDUs of 128 bytes or more at any lane
alignment, with segments of two beats or more and a connection switch at most
every second beat. For H2C data the payload must also take no more 64-byte east
beats than the PDU takes on the west port, because every payload starts a new
east beat. H2C data of 160 bytes without digests, for example, has 136 payload
bytes in three east beats for 2.5 west beats and cannot run at full rate. The
rule holds PDU by PDU: when many connections end PDUs with more east beats than
west beats at the same moment, over an east port that is already full, the
complete PDUs that the block can hold wait (interface note, Capacity) and the
west port then slows (see the interface note, West port).
Shorter PDUs and one-beat segments work but may cost a cycle each. While a
teardown sweep runs, H2C data may be taken at less than full rate (see the
interface note, West port).

The testbench measures full rate for command capsules of 128 to 256 bytes in
steps of 8 and of 296 to 512 bytes from lanes 0, 12, 31, 54 and 63 on one
connection and at two lanes on two, for capsules with in-capsule data of 160
to 511 bytes whose start lane moves, for H2C data PDUs of 128 bytes in two-beat
segments at start lanes 20, 44 and 60 and in three-beat segments at 12, 44 and
60, and for the workload's H2C data at lanes 0 and 12 mixed with capsules of
128 to 208 bytes. It also measures H2C data of 128, 204, 449 and 1,000 bytes
with padding before the data, over the PDOs for which the payload fits the
east beats (every PDO at 128 bytes, 24 to 96 of them at the other sizes),
from lanes 0, 12, 40, 54, 57, 60 and 63, with each digest setting, in two-
and four-beat segments on one to four connections, and H2C data of 16,384 to
16,640 bytes in segments of 2 to 16 beats on one and two connections. Other
start lanes are measured only where the PDU size moves the lane from PDU to
PDU.

Capacity and what the offload engine should do
----------------------------------------------

Payload waits in staging until its data digest has passed, and staging holds
256 pages of four words. An open PDU, one whose first byte has arrived and
whose last has not, holds its pages until it completes. Complete PDUs hold
theirs until they are released. The tracker holds up to 12 of them, and
releases under way and the stages ahead of the tracker hold theirs too. With
every output held, one connection that sends H2C data PDUs from lane 0 in
segments of two whole beats or more fills the block after 34 complete PDUs of
32 bytes, or 23 of 256 bytes; other segmenting and several connections change
these counts by a few PDUs (interface note, Capacity). A complete PDU of up to
256 bytes holds at most two pages, so 34 of them hold up to 68 pages. That
leaves about 190 pages for open PDUs, so about 190 connections can each hold an
open PDU of up to one page (at most 256 bytes of stream words) at once.

A PDU larger than a page holds one more page for every four stream words. 64
connections sending 4 KB PDUs in 1 KB segments take all 256 pages before any
PDU completes. When that happens the block drops the open PDU that needs a new
page (reason NOSPACE), so the west port never stops, but the host command
then fails. The offload engine should therefore:

* prefer to end segments at PDU boundaries, so that no PDU stays open between
  segments;
* when many connections are active, finish a connection's large PDU before
  switching to another connection, or bound the number of connections with a
  large PDU open at once so that their pages stay under about 190;
* watch for events of kind 1 with reason NOSPACE, which mean that this budget
  was exceeded.

A consumer that stops taking events will in time stop the west port, because no
event is ever discarded.

R2Ts from the transmit path
---------------------------

An R2T takes effect only after every header that completed by the cycle of its
handshake has been decided, so the block holds at most two R2Ts while the west
stream ahead of them drains. A header with HDGSTF set completes with the last
byte of its header digest. Under full west load an R2T waited at most 23
cycles for ``r2t_ready`` in the testbench's ``config`` run, against 9 with the
fixed wait that let late headers see a later R2T. While the east port holds the
west stream, an R2T behind a waiting header waits too. The transmit path should
therefore not hold other traffic behind ``r2t_ready``. The H2C data that an R2T
asks for arrives after a host round trip, far behind the R2T, and is not slowed.

Firmware
--------

Bring-up
~~~~~~~~

After either reset, firmware waits for ``STATUS.core_ready``, then for each
connection writes ``CONN_SEL``, ``CONN_ICD``, ``CONN_MAXH2C`` and
``CONN_FLAGS`` and writes 1 (open) to ``CONN_CMD``. A core reset alone clears
every connection's enable and state-valid flag, so every connection must be
opened again after it. An APB reset alone keeps the core's connections.

Teardown
~~~~~~~~

1. Quiesce the connection's transmit path, so that no further R2T of the
   connection is issued. An R2T taken after the teardown has entered the west
   stream (step 1 in the interface note) belongs to the new epoch and is not
   cleared. That can be later than the ``TEARDOWN`` write, and an R2T taken in
   between belongs to the old epoch and is cleared.
2. Write the connection's number to ``TEARDOWN``. An ``apb_pslverr`` means a
   teardown is still running: wait for it and write again.
3. Wait for the event of kind 3 for the connection, or for ``STATUS.td_done``
   (cleared by writing 1 to bit 3 of ``STATUS_CLR``). The block raises it at
   most 2,000 cycles after the write under full load.
4. Only then reuse the connection's host buffers. From the event on, no
   payload of the old epoch leaves the block. A DMA transfer that was cut ends
   with a beat whose descriptor has the abort bit set, and the DMA must discard
   that PDU's data.
5. Open the connection again with new settings when it is reused.

A capsule's SQE and its in-capsule data leave on different ports, which do not
wait for each other. The command processor and the DMA must match them by
connection and command identifier, never by their order across the two ports.
A teardown can leave a capsule whose SQE has been taken with no data on the
east port, when none of its data had entered the port. After the teardown
event, the command processor should therefore fail every command of the
connection whose in-capsule data has not completed.

Clocks and resets
-----------------

``clk`` comes from the NIC's clock spine at the northeast corner of the block.
``apb_clk`` runs at 100 MHz and is asynchronous to it. Both resets are
asynchronous at the pins and are synchronized inside the block, so each clock
must run for at least three of its cycles while its reset is low.
