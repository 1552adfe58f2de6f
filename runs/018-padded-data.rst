018: padded H2C data, long PDUs, the clock tree and the random run's seed 2
============================================================================

Run 018 is ``make signoff SIGNOFF_CORES=10`` on a fresh clone of commit 68744c8 with an empty
build folder. It ended ``SIGNOFF PASS``, and every project check passed but the decision latency
check, so the block is not signed off. The flow took 10 minutes at 8 threads and the whole command
2 h 11 min.

Against run 017 the RTL changes in the parse, the lane scan and the digest. The lane scan sent
every PDU with a 24-byte header and a PDO other than 0, 24 or 28, and every PLEN of 16,384 or
more (``plen[31:14]`` not zero), through the parse's decode pass, which costs the west port a
cycle. It now sends only a PLEN below 64 or above 16,640 and a header of another length there. A
new PDU's data lane is the boundary plus its PDO, and the digest picks that start by the binary
lane. A word in which the open PDU's data run and the next PDU's both start took a second pass,
since the digest had one start select. Both start in one word only when the open PDU ends there,
so the open PDU's start lies at lane 35 or below and the new one's at lane 24 or above. The
digest now has a select for each of the two lane ranges.

The clock tree keeps its trunk and taps. Every clock gate takes ICGx8DC, the root and trunk
buffers are BUFx12f, the SRAM clock buffers are hung before the taps are matched, and the tree's
cells are kept as built through repair. On run 017's netlist the routed insertion delay went from
369.3 ps to 330.6 ps (derated), and on this netlist it is 329.2 ps. In run 017 repair had resized
tree buffers and gates after matching (up to 20 ps), the SRAM buffers had loaded tree nets after
matching (2 to 8 ps), and matching had overshot where it learnt a delay cell's time from the
first, tap-sized cell.

Random run, seed 2
------------------

The reference model was wrong, not the design. PDU 504 of connection 8 (TTAG 0x22, DATAO 0xb81,
DATAL 1471, header digest on) took its first 19 bytes in a segment taken at cycles 12,463 and
12,464. A configure command lowered the connection's MAXH2CDATA from 4096 to 441 at cycle 12,658,
and the header ended in the next segment, whose first beat was taken at cycle 12,756. The
interface note checks a PDU with the settings in force when its header completes, so the design
dropped the PDU for LENGTH (DATAL 1471 against 441, seen at admission in cycle 12,764). The model
took the settings of the segment that held the PDU's first byte and accepted it. The credit
entry held exactly 1,471 bytes, so the R2T order had no part in the drop. Commit 127668e moves one
R2T take by a cycle (tag 8, cycle 5,288 to 5,289), the random stream differs from there, and only
the new stream has a header on both sides of a configure command.

The model now takes the settings when the header completes. The ``config`` run sends three PDUs
split around a configure command and expects one LENGTH drop and two releases. That case fails
on the old model. Seeds 1 to 12 pass on this RTL.

Result
------

::

    PASS  size         2 of 2 items passed, 54 s
    PASS  bench        16 of 16 items passed, 1384 s
    PASS  slack        36 of 36 items passed, 3159 s
    PASS  drc          3 of 3 items passed, 3509 s
    PASS  mutants      2 of 2 items passed, 3584 s
    PASS  clocks       16 of 16 items passed, 5974 s
    PASS  routing      6 of 6 items passed, 6867 s
    SIGNOFF PASS sailor_rxv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record
    Sign-off steps that failed: decision-latency

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +27.3 ps (``dma_ready`` to the east output's queue
                count), TT +127.0, FF +180.0; hold FF +12.6 ps (staging write
                data into an SRAM's data pin), SS +37.0, TT +22.4; shift setup
                SS +576.2 ps
clocks          port skew 21.4 ps at SS (limit 50), clock slew 40.7 ps (limit 60),
                mean arrival 288.1 ps
size            148,450 cells (ceiling 150,000); 149,236 at synthesis
power           192.5 mW at SS on the workload run, 132.5 mW of it the SRAMs
                (estimate)
ir              1.55% (estimate)
drc             0 markers in the windows drawn; 122,529 markers in the rules that
                stock blocks break too are not judged
routing         0 opens, shorts and router violations; 2.31 m of wire, 2,319,333 vias
bench           16 of 16 items; every rate figure 1000 but the workload's east
                figure 901; teardown_cycles 566, R2T wait at most 23 cycles;
                rtl_simulation_s 33.7
coverage        98.8% of lines, 98.3% of branches
mutants         27 of 30 caught (two equivalent), 20 of 20 in control
own checks      insertion 329.2 ps derated (313.5 without); skew 41.6 ps (SRAM
                pins 37.8); 16,791 hold cells (4.50% of cell area); SLVT 4.57%
                of 187,787 cells; utilization 58.95%; four-state and scan shift
                simulations pass; R2T order 14 of 14; decision latency 9 in two
                of nine cases; views of all 1,814 port bits; every planted
                fault caught
==============  =================================================================

The flow's own timing of the routed layout read setup +38.9 ps at SS and hold +15.4 ps at FF.
Setup by the sign-off command fell from +46.5 ps to +27.3 ps. The worst path starts at the same
port as in run 017 and ends in the east output's queue count. Its capture clock arrives earlier
with the new tree (mean arrival 288.1 ps against 323.3 ps), and an input path loses that against
its fixed port budget.

The capsule run's H2C data sweep (38 blocks) refused 2,076 of 15,867 offered beats on run 017's
RTL, in 34 of its first 36 blocks. The two trains with PDOs in turn, added next, still refused 7
of 47 and 15 of 145 after the lane scan change. This RTL refuses none.

Before and after
----------------

=========================  ==============  ==============
figure                     run 017         run 018
=========================  ==============  ==============
setup, func SS             +46.5 ps        +27.3 ps
hold, FF                   +14.6 ps        +12.6 ps
insertion, derated         369.3 ps        329.2 ps
skew, derated              45.3 ps         41.6 ps
SRAM pin skew, derated     14.0 ps         37.8 ps
hold cells                 15,990          16,791
cells by the size check    149,598         148,450
SLVT share                 5.40%           4.57%
H2C sweep blocks refusing  34 of 36        0 of 38
random, seed 2             fails           passes
rtl_simulation_s           29.5            33.7
=========================  ==============  ==============

Run 017's column for the sweep and seed 2 comes from the new bench on run 017's RTL.

What failed or went unchecked
-----------------------------

The decision latency check failed as before (9 cycles in two of nine cases, design review A7).
The workload with ``+wide_capsules`` was not run again; it runs outside the sign-off bench.
The sweep samples PDO above 128 bytes, sets seven start lanes directly, and leaves out payloads
that need more east beats than their PDU brings. The configure case in the ``config`` run covers
MAXH2CDATA only. The SRAM clock pins spread over 37.8 ps where they spread over 14.0 ps; the
skew over all sinks still fell.
