006 and 007: the frozen RTL, and narrower M9 straps
===================================================

Run 006 is commit 7e21bf2: the RTL after the capsule cut and the staging fence, frozen, with
the outline fixed at a core of 405.702 x 253.800 um. Run 007 is commit 5fad358, the same design
with the M9 straps narrowed from 1.6 to 0.6 um against the DRC markers of run 005. Both were
built from an empty build folder with ``make final THREADS=8`` (run 007 at 6 threads), in about
18 minutes each. Synthesis gave 145,888 cells (21,869 um2 of standard cells).

=======================================  ===========  ===========
figure, flow's own extraction            run 006      run 007
=======================================  ===========  ===========
router violations after the ECO          0            0
ECO: cells changed / nets routed again   5,826 / 10,415  5,321 / 9,927
setup, func, SS (ps)                     +28.3        +59.7
hold, func, FF (ps)                      +14.2        +13.5
utilization (cells, taps, macros)        not run      58.62%
SLVT share of cells                      not run      5.31%
clock insertion / skew (ps)              not run      418.4 / 59.7
SRAM clock pin skew (ps)                 not run      36.5
hold cells, share of cell area           not run      21,423, 5.84%
=======================================  ===========  ===========

Run 005 showed the flow's extraction reading about 25 ps more setup slack than sign-off's, so
run 006's +28.3 ps is the thinner of the two.

On run 007 the project's own checks pass but the clock report, whose insertion delay is over
its 350 ps target; each planted-fault case fails as it should. The four-state run keeps all
nine control outputs known after reset, and the scan shift run moves its pattern through all
16 chains with their listed lengths and inversions.

Sign-off
--------

The whole sign-off run of run 006 was stopped by the kernel at 14.5 minutes for lack of
memory, while run 005's run, a CI run and run 007's flow were going at the same time. By then
design, size, structure (now with ``apb_pwdata[31:16]`` listed), placement and crossings (now
with their entries) had passed. We made no second attempt in the session: a whole run takes
close to three hours on this design, most of it the clock audit and DRC.

On run 007 the sign-off command was run by parts. A run of drc, ir and grid passed grid, and
ir with 1.66% of drop on VDD and 1.54% on VSS (limit 3%), with the narrower M9 straps. Its DRC
was stopped for time after 66 of 214 windows; those held no M7.W.2 marker, where 118 of the
same 214 windows held one in run 005.

A second part, ``--only slack,electrical,parasitics,corners,equiv,rtl -j 6``, passed every
check in 43 minutes. A third part (placement, macros, grid, power, ir, routing, lvs) passed
placement, macros and grid and was then stopped, since it held 17 GB while the second ran.

=====================================  =======================
figure, sign-off's extraction          run 007
=====================================  =======================
setup, func, SS / TT / FF (ps)         +53.5 / +145.2 / +191.8
hold, func, SS / TT / FF (ps)          +34.4 / +22.0 / +8.8
setup, shift, SS (ps)                  +465.4
hold, shift, FF (ps)                   +8.8
IR drop, VDD / VSS                     1.66% / 1.54%
=====================================  =======================

Not judged on run 007's layout: drc in full, lvs, routing, power, clocks, sdc, constrained,
exceptions, gatesim and the function checks. The function checks passed in CI on 7e21bf2,
whose RTL and testbench run 007 shares, and the others passed in run 005.
