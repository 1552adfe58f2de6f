016: the whole sign-off with R2Ts in port order
===============================================

Run 016 is ``make signoff SIGNOFF_CORES=10`` on a fresh clone of commit c704af5 with an empty
build folder. The RTL differs from run 015's in the admission path alone: every item from the
west input to the admission queue carries the number of R2Ts taken before it, and an R2T enters
S0 only once no earlier item is left ahead of it, while a header behind the oldest waiting R2T
is held in every lane (design review A6 and A16). The flow took 22 minutes at 8 threads and the
whole command 3 h 54 min, most of it the clock audit of each mode at SS and the routing check.

Result
------

::

    PASS  size         2 of 2 items passed, 148 s
    PASS  bench        16 of 16 items passed, 1973 s
    PASS  slack        36 of 36 items passed, 4492 s
    PASS  mutants      2 of 2 items passed, 6002 s
    PASS  drc          3 of 3 items passed, 5959 s
    PASS  clocks       16 of 16 items passed, 12303 s
    PASS  routing      6 of 6 items passed, 14022 s
    SIGNOFF PASS sailor_rxv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +23.2 ps (``dma_ready`` to the east queue counts),
                TT +130.4, FF +181.9; hold FF +15.3 ps (a scan path in the west
                input), SS +33.8, TT +22.3; shift setup SS +604.9 ps, hold FF +15.3
clocks          port skew 19.9 ps at FF (limit 50), clock slew 39.5 ps (limit 60)
electrical      13 of 13 items; every port buffered
size            149,030 cells (ceiling 150,000); 149,439 at synthesis
power           190.3 mW at SS on the workload run, 131.7 mW of it the SRAMs (estimate)
ir              VDD 1.55%, VSS 1.52% (estimate)
drc             0 markers in 214 of 1,066 windows; 118,450 markers in 15 rules that
                stock blocks break too are not judged
routing         0 opens, shorts and router violations; 2.32 m of wire, 2,312,217 vias
lvs, equiv      passed on the layout after the ECO
gatesim         24 of 24 items, every run on the synthesis and routed netlists
bench           16 of 16 items, every run; teardown_cycles 566, every rate figure
                1000, R2T wait at most 23 cycles; rtl_simulation_s 45.6
coverage        98.8% of lines, 98.3% of branches
mutants         26 of 30 caught (one equivalent), 20 of 20 in control
own checks      insertion 329.7 ps (346.1 derated), skew 34.2 ps (SRAM pins 19.2),
                18,220 hold cells (4.83% of cell area), SLVT 14,795 of 188,965
                cells (7.83%), utilization 59.37%, four-state and scan shift
                simulations pass, R2T order 14 of 14 in port order, decision
                latency 9 in two of nine cases, every planted fault caught
==============  =================================================================

The flow's own timing of the routed layout read setup +32.4 ps at SS and hold +15.5 ps at FF.
The sign-off slack is 20 ps lower than run 015's, on the same path from ``dma_ready``. The new
admission logic is far from that path, so the loss comes from placement and routing of a
changed netlist rather than from the path itself.

Before and after
----------------

=========================  ==============  ==============
figure                     run 015         run 016
=========================  ==============  ==============
setup, func SS             +43.2 ps        +23.2 ps
hold, FF                   +13.9 ps        +15.3 ps
cells by the size check    149,745         149,030
SLVT share                 5.78%           7.83%
hold cells                 17,589          18,220
R2T order check            fails           14 of 14
R2T wait on the bench      9 cycles        23 cycles
teardown_cycles            596             566
rtl_simulation_s           37.0            45.6
=========================  ==============  ==============

What failed or went unchecked
-----------------------------

The project's decision latency check failed as expected: two of its nine cases take 9 cycles
against 8 (design review A7, ``signoff/pending``). Every other own check passed, and every
planted fault was caught.

The bench's runs took 45.6 s by the sign-off command's count, over the 40 s budget. The bench
ran beside the equivalence, crossings and LVS checks on the ten cores of this run; a bench alone
at three jobs on commit c704af5 took 29.9 s. The command warns that over 40 s slows the netlist
simulations and mutants.

Four mutants of the draw survive. Mutants 5, 18 and 29 are run 015's and cannot change a port,
as ``015-signed-off.rst`` argues. Mutant 20 is new: ``r2t_held`` of the west input misses a skid
buffer that holds exactly one item. We argue that no stimulus can show it at the ports. The skid
holds one item only after a take, when the older skid item has just moved to S2, or after a
cycle without one, when the parse holds an older item. Either older item is itself reported. If
it carries the R2T's count the R2T is held anyway, and if it carries an older count, the older
R2T is first in the buffer and the one whose clear is wrong is not read. A probe bound into the
bench on the real RTL counted the cycles in which the mutant's clear would differ while its R2T
was the next to go, with no header at S0: none in the twelve sign-off runs, the R2T order run
and random seeds 2 to 7. The argument is not a proof, and no test kills the mutant. Run 015's mutant 30 (the fenced mark lost as the tracker's entries
move up) is not in this draw. The teardown run of commit 24a8b45 fails on a copy of the RTL with
that change.

DRC judges 214 of the die's 1,066 windows, as the command draws them.

After the run
-------------

The bench's ``random`` run with seed 2, which the sign-off does not run, fails on commit c704af5
with 30 errors and passes on run 015's RTL (commit 1c4420c) with the same bench:

::

    ERROR cycle 13849: east beat with desc 0000349000037c0158033815 keep ffffffffffffffff last 0,
      expected first beat of pdu 504 (conn 8 seq 16 type 06 epoch 0)
    ERROR cycle 13850: event 1808006009708800, expected FORMAT of pdu 558 (conn 4 seq 46 type 06
      epoch 0)
    FATAL: tb/sailor_rxv_tb.sv:698: test random failed

The event is a LENGTH drop (reason 8) of PDU 504 itself (conn 8, TTAG 0x22, DATAO 0xb81, DATAL
1471), which the model accepts. The design therefore held less remaining length on that tag than
the model, as it would if an R2T and an earlier header on the tag were decided out of port order.
This has not been confirmed. Seeds 3 to 7 pass. The RTL differs between the two commits only in the R2T order (127668e and
d825e1f). The cause has not been found, and the miss stands in ``signoff/pending``.
