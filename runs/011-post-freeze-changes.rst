011: the two post-freeze changes, routed and signed off whole
=============================================================

Run 011 is ``make signoff SIGNOFF_CORES=8`` on a fresh clone of commit 89c07f3 with an empty build
folder: the RTL with the side-by-side release and the ingress change for full rate at every start
lane (records ``capsule-rate.rst`` and ``lane-rate.rst``), synthesis, the flow to the routed
database, the GDS merge, the whole sign-off run in both modes, the project's own checks with their
planted faults, and the layout picture. The flow took 15 minutes at 8 threads, and the whole command 3 hours 55 minutes. A partial run on
an ECO of the same routed database followed (run 011e below).

Result
------

Every check with something to judge passed but two, each missed by the layout by little, and the
three that the capsule run holds open::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tcp_data[0]
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000159 ns (at least 0), tcp_data[37] to
            u_ingress.u_west_in.ir_data[37]$_DFF_P_/D; 2 of 77879 endpoints miss, by 0.000207 ns in all
    OPEN  bench        15 of 16 items passed   (capsule: 948, listed)
    OPEN  coverage, mutants                    (cannot be measured while a run fails, listed)
    OPEN  gatesim      22 of 24 items passed   (capsule on both netlists, listed)
    SIGNOFF FAIL sailor_rxv (not signed off): 22 passed; failed: slack, electrical; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  =================================================================
check           figure
==============  =================================================================
slack           setup func SS +63.2 ps (run 010: +48.8), hold FF -0.16 ps on 2
                input paths, shift setup SS +547.1 ps
clocks          port skew 20.9 ps at SS (limit 50), clock slew 32.7 ps (limit 60)
electrical      no slew or capacitance over its limit; tcp_data[0] without a buffer
power           186.1 mW at SS on the workload run (estimate)
ir              VDD 1.70%, VSS 1.69% (estimate)
drc             0 markers in 214 of 1,066 windows; 115,837 markers in 14 rules that
                stock blocks break too are not judged
routing         all six items passed; 2.13 m of wire, 2,138,809 vias
lvs, equiv      passed
bench           every run but capsule (948); banks 1000 at lanes 20, 44 and 60
own checks      insertion 337.6 ps (354.5 derated), skew 42.0 ps (SRAM pins 21.4),
                20,225 hold cells (5.66% of cell area), SLVT 5.17% of 182,794 cells,
                utilization 58.64%, four-state and scan shift simulations pass
==============  =================================================================

Cause and fix
-------------

- ``tcp_data[0]`` drove an AO32 directly. The port buffers are placed before global placement,
  and the placer's timing repair replaced the buffer and its load with a rebuffered path that
  ends on the port (repair leaves inverter pairs on other ports, which the check accepts). The
  flow had no check for it, and run 010's layout happened to keep every buffer.
- The two hold misses are input paths at FF, timed from the mean clock arrival at the port
  registers. The flow, with both corners loaded, read these paths about 15 ps better than the
  sign-off command with one corner, and its ECO margin of 10 ps did not cover that.
- The ECO stage on the routed database now puts a buffer back on every input port that drives
  logic, and a buffer in front of the register of every input path with less than 25 ps of hold
  at FF (commit 6c272be). On run 011's routed database it added 2 port buffers and 7 hold
  buffers (4,263 cells touched in all with the stage's own repair, 8,383 nets rerouted, no router
  violation).

Run 011e: the ECO judged again
------------------------------

The ECO stage was run again on run 011's routed database (``make final`` in a copy of run
011's build folder, commit 2e19019), and a partial sign-off run was started on it. A first
attempt at four jobs was stopped when the machine ran short of memory beside run 011; the second,
at two jobs, passed lock, design, size, structure, placement, LVS, parasitics, corners and the
electrical rules, and failed slack::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000154 ns (at least 0), tcp_data[37] to
            u_ingress.u_west_in.ir_data[37]$_DFF_P_/D; 2 of 77879 endpoints miss, by 0.000204 ns in all

Power and IR had not finished when these notes were written.

The ECO did not mend the hold miss. A one-corner session of the flow on the ECO's database, with
the same constraints and derate but the flow's own extraction, reads that path at +19.2 ps at FF.
Its launch is taken from a different port register as the mean clock arrival (210.2 ps against
the sign-off command's 204.2 ps), and the wires differ too. The ECO saw its input paths above its
25 ps margin and added buffers elsewhere. The next ECO must time input hold on the sign-off
command's own extraction (its parasitics of the routed database) and with its reference pin. The port buffer of ``tcp_data[0]`` was put back, and the
electrical check passes on the ECO.

The planted-fault step of the scan shift simulation also failed in run 011, before planting
anything: the fault case walks chain 3 through buffers, and repair had put an inverter pair on
it and a hold buffer on a functional branch of one flop's output. The case now follows inverters
and tries every buffer in turn; on the ECO's netlist it plants all three faults and the
simulation catches each.

What is left
------------

- The capsule run fails at 948 beats per 1,000 cycles, so coverage and mutants cannot be
  measured, and the capsule run fails on both netlists.
- DRC judges the windows that the command draws (214 of 1,066).
- The bench of 89c07f3 has no three-beat lane phase and none of the review cases that came later;
  those run on the RTL of later commits, which is unchanged since 89c07f3. The three-beat phase
  fails (663 at lane 60) and stands in ``signoff/pending``.
- Hold at FF on two input paths, as above.
