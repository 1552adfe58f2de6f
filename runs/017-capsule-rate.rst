017: capsule rate, short core resets and hand-off views
=======================================================

Run 017 is ``make signoff SIGNOFF_CORES=10`` on a fresh clone of commit 064c1af with an empty
build folder. The RTL differs from run 016's in two places. The release side reads the word that
holds both the end of a capsule's SQE and the start of its data once, with the data, where it
read it for each run before. A 136-byte capsule from lane 0 took four reads for three stored
words, the reads fell behind, and the next capsule waited for its SQE words, so the west port
refused up to 76 of 400 beats for capsules of 136 to 224 bytes. The APB slave answers a
``STATUS`` access two cycles late, so that a core reset of a few ``clk`` cycles inside one APB
period shows in ``core_ready``, and its pready assertion allows for the APB reset synchronizer.
The flow adds the hand-off views, and the clock report judges its targets with the 5% OCV
derate and counts the ECO's input hold buffers. The flow took 7 minutes at 8 threads and the whole
command 2 h 15 min, most of it the clock audit of each mode at SS and the routing check.

Result
------

::

    PASS  size         2 of 2 items passed, 47 s
    PASS  bench        16 of 16 items passed, 1708 s
    PASS  slack        36 of 36 items passed, 2609 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  mutants      2 of 2 items passed, 3385 s
    PASS  clocks       16 of 16 items passed, 6404 s
    PASS  routing      6 of 6 items passed, 7263 s
    SIGNOFF PASS sailor_rxv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record
    FAIL clk_all_insertion_ps is 369.3, over 350

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +46.5 ps (``dma_ready`` to the east output's
                first-beat flags), TT +145.3, FF +193.3; hold FF +14.6 ps (a
                scan path in the release intake), SS +36.7, TT +22.9; shift
                setup SS +362.1 ps
clocks          port skew 23.4 ps at SS (limit 50), clock slew 33.0 ps (limit 60),
                mean arrival 323.3 ps
size            149,598 cells (ceiling 150,000); 150,072 at synthesis
power           194.8 mW at SS on the workload run, 132.7 mW of it the SRAMs
                (estimate)
ir              VDD 1.63%, VSS 1.62% (estimate)
drc             0 markers in the windows drawn; 121,275 markers in the rules that
                stock blocks break too are not judged
routing         0 opens, shorts and router violations; 2.33 m of wire, 2,334,972 vias
bench           16 of 16 items; every rate figure 1000 but the workload's east
                figure 901, which now leaves capsules' SQEs to the capsule port;
                teardown_cycles 566, R2T wait at most 23 cycles;
                rtl_simulation_s 29.5
coverage        98.8% of lines, 98.3% of branches
mutants         26 of 30 caught (one equivalent), 20 of 20 in control
own checks      insertion 369.3 ps derated (351.7 without), over 350; skew
                45.3 ps (SRAM pins 14.0); 15,990 hold cells (4.24% of cell
                area); SLVT 5.40% of 188,164 cells; utilization 59.24%;
                four-state and scan shift simulations pass; R2T order 14 of 14;
                decision latency 9 in two of nine cases; views of all 1,814
                port bits; every planted fault caught
==============  =================================================================

The flow's own timing of the routed layout read setup +37.5 ps at SS and hold +14.8 ps at FF.
The clock tree is longer than run 016's: the latest flop sits 369.3 ps from the pin with the
derate, against 346.1 ps, while the mean arrival moved less (323.3 ps by the sign-off
command). The tree was built by the same flow for the new netlist and was not reworked.

The bench's new checks failed on run 016's RTL: the capsule sweep refused beats in 44 of 107
size blocks, six of twelve short core resets showed ``core_ready`` early, and the APB reset
inside a read stopped the simulation on the design's own assertion. All pass on this RTL.

Before and after
----------------

=========================  ==============  ==============
figure                     run 016         run 017
=========================  ==============  ==============
setup, func SS             +23.2 ps        +46.5 ps
hold, FF                   +15.3 ps        +14.6 ps
insertion, derated         346.1 ps        369.3 ps
skew, derated              35.9 ps         45.3 ps
hold cells                 18,220          15,990
cells by the size check    149,030         149,598
SLVT share                 7.83%           5.40%
capsule sizes refusing     44 of 107       0 of 107
short resets, early ready  6 of 12         0 of 12
rtl_simulation_s           45.6            29.5
=========================  ==============  ==============

Run 016's column for the capsule sizes and the short resets comes from the new bench on run
016's RTL; its derated clock figures come from the new clock report on a rebuild of that
layout.

What failed or went unchecked
-----------------------------

The clock report failed on insertion delay, as above. The decision latency check failed as expected (9 cycles in two of nine cases, design review A7).
The workload with ``+wide_capsules`` runs outside the sign-off bench and takes 978 west beats per
1,000 cycles: 64 capsules of three east beats end together over an east port that H2C data
already fills, and up to 68 complete PDUs would have to wait where about 19 can
(``signoff/pending``). The bench's ``random`` run with seed 2 still fails, from cycle 13,839.
