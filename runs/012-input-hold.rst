012: input hold timed as the sign-off times it, and a whole run
===============================================================

Run 012 is ``make signoff SIGNOFF_CORES=8`` on a fresh clone of commit 516d922 with an empty
build folder. The RTL is that of 89c07f3, as in run 011. The flow differs in its ECO stage, which
now times input hold with the fast corner alone before it buffers input paths. The flow took
15 minutes at 8 threads, and the whole command 3 hours 36 minutes.

Why the ECO missed
------------------

Run 011e left ``tcp_data[37]`` to its input register 0.15 ps short at FF. We timed that path on
the ECO's database in five ways:

==========================  =======  ===========  ==============  ============  ==========
session                     corners  extraction   constraints     reference at  slack (ps)
                                                  read            FF (ps)
==========================  =======  ===========  ==============  ============  ==========
flow probe of run 011e      fast     flow's       before the      210.2         +19.2
                                                  wires
flow, own extraction        fast     flow's       after           200.8         +9.8
ECO session                 both     sign-off's   before          221.1         +16.6
flow, sign-off's wires      fast     sign-off's   after           204.2         +0.3
sign-off command            fast     sign-off's                   204.2         -0.2
==========================  =======  ===========  ==============  ============  ==========

The input delay counts from the register nearest the mean clock arrival, and that register
depends on the corners loaded and on the wires the constraints saw when they were read. With
both corners the ECO took a register 17 ps later at FF than the sign-off command's. The
extraction adds the rest: on run 011's routed layout, one corner loaded, the flow's own
extraction read 851 input paths from 4 ps worse to 9.5 ps better than the command's (median
7.4 ps better). Setting the cut layers' resistance before the flow's extraction changed no delay.

Fix
---

A new step (``flow/eco_ports.tcl``, commit 516d922) loads only the fast corner, extracts the
routed database, reads the constraints after the wires, and lists every input path under 20 ps of
hold in each mode: 10 ps for the ECO's own changes and 10 ps for the extraction gap. The ECO puts
one BUFx2 in front of the register for each 12 ps short of the 20. In run 012 it listed 239
endpoints in each mode (the same ones) and added 258 buffers, besides the 2 port buffers that
repair had taken away. With its own hold repair it touched 4,775 cells and rerouted 9,330 nets,
with no router violation.

Result
------

Every check of the layout passed. The slack check failed only on the pending list::

    FAIL  slack        36 of 38 items passed
            fail pending/hold/func/FF: nothing fails under the pending row
            sailor_rxv:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: (the same for shift)
    OPEN  bench        14 of 16 items passed   (capsule 948, banks three-beat 663, listed)
    OPEN  coverage, mutants                    (cannot be measured while a run fails, listed)
    OPEN  gatesim      20 of 24 items passed   (capsule and banks on both netlists, listed)
    SIGNOFF FAIL sailor_rxv (not signed off): 23 passed; failed: slack; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two rows were removed afterwards (commit 9079ba2).

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +63.2 ps, FF +212.8, TT +172.8; hold FF +10.6 ps
                (an APB register pair), SS +36.9, TT +23.6; shift setup SS +547.1 ps
clocks          port skew 20.9 ps (limit 50), clock slew 32.7 ps (limit 60)
electrical      13 of 13 items; every port buffered
power           186.1 mW at SS on the workload run, 130.3 mW of it the SRAMs (estimate)
ir              VDD 1.70%, VSS 1.69% (estimate)
drc             0 markers in 214 of 1,066 windows; 115,858 markers in 14 rules that
                stock blocks break too are not judged
routing         0 opens, shorts and router violations; 2.13 m of wire, 2,140,027 vias
lvs, equiv      passed on the layout after the ECO
gatesim         every run but capsule and banks on the synthesis and final netlists
bench           every run but capsule (948) and banks' three-beat phase (663);
                rtl_simulation_s 38.7
own checks      insertion 337.6 ps (354.5 derated), skew 42.0 ps (SRAM pins 21.4),
                20,225 repair hold cells (5.66% of cell area) besides the ECO's 258,
                SLVT 9,444 of 183,054 cells (5.16%), utilization 58.66%, four-state and
                scan shift simulations pass, and each planted fault is caught
==============  =================================================================

What is left
------------

- The capsule run (948) and the banks run's three-beat phase (663) fail, so coverage and
  mutants cannot be measured.
- DRC judges the windows that the command draws (214 of 1,066).
- The decision latency check came after this run. On the same RTL it measures 9 to 11 cycles
  against 8 (``make decision-latency``).
- After the run the bench was made to give the same stimulus in every simulator, and the
  overflow and random runs then found the drop event of a PDU that a teardown ends taking header
  bytes from the command item. The parse was changed for it (commit 54345f4), so the RTL of
  later commits is not the RTL of this layout.
