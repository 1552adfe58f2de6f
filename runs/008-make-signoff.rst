008: ``make signoff`` from a clean checkout
===========================================

Run 008 is ``make signoff SIGNOFF_CORES=3`` on a fresh clone of commit d39b527 with an empty
build folder, as one command: synthesis, the flow to the routed database, the GDS merge, the
whole sign-off run, the project's own checks with their planted faults, and the layout picture.
The flow took 18 minutes at 8 threads and repeated run 007 exactly (the same cells, ECO counts,
slack and router result), so run 008 judges run 007's layout.

The whole sign-off run did not finish. At three jobs it gave DRC about one job at a time, and
DRC had covered 49 of its 214 windows after 2.5 hours; at that rate it needed about ten more
hours. We stopped it after 3 hours 22 minutes, with these results:

==============  ========  =========================================================
check           result    note
==============  ========  =========================================================
lock            pass
size            pass
design          pass
structure       pass      16 unread inputs, all listed
placement       pass
grid            pass
crossings       pass
lvs             pass      metal and vias traced to the cells' pins; the kit has no
                          LVS deck, so no device was extracted
coverage        pass
bench           pass      every run on the RTL
equiv           pass      with scan_en at 0
rtl             pass      with scan_en at 0
macros          pass
electrical      pass
parasitics      pass
slack           pass      36 of 36 items, both modes, three corners
corners         pass
power           pass      estimate: SRAM power from its stated 3 mW
ir              pass      estimate, same basis
drc             stopped   49 of 214 windows done
routing         stopped
clocks          stopped   in its audit at SS
==============  ========  =========================================================

Mutants, gatesim, sdc, constrained, exceptions, levels, goals, faults and record were not reached.

The figures of a check are written only at the end of a whole run, so this run adds no new
figures to run 007's; its value is the checks that run 007 had not reached (structure, crossings,
lvs, power and ir on the final layout) and the proof that the command rebuilds everything from a
clean checkout.

The project's own checks then ran as ``make signoff`` runs them. SLVT share (5.31%),
utilization (58.62%), the four-state and the scan shift simulations passed, and every planted
fault was caught. The clock report failed on insertion delay (418.4 ps with the derate, as the
report of d39b527 judged it), which run 009 addresses.

Lesson: a whole run on this design needs six or more jobs, with nothing else on the machine,
to end in about three and a half hours as run 005 did. ``SIGNOFF_CORES`` now defaults to 6.
