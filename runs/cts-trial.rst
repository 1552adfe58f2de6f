cts-trial: clock trunk on the placed design
===========================================

This is the trunk trial that the plan asks for before RTL freeze. The clock tree stage
(``flow/cts.tcl``) ran on the placed design of the working tree on top of commit e33a45f,
while the long paths were being repipelined in the RTL: 136,608 cells after synthesis, 34,284
flops and 22 SRAM clock pins on ``clk`` and 119 flops on ``apb_clk``. It was built with
``make -o build/flow/detail_place.odb cts clock-report clock-report-fails clock-picture
THREADS=6``. All figures
are at SS with 5% OCV on wires estimated from the placement, with late arrivals and propagated
clocks. Nothing has been routed yet.

The tree
--------

The stage builds the tree in this order:

- The SRAM clock pins are taken off the clock net.
- A root buffer at the northeast pin drives one stage down to the middle of the band between the
  macro rows, and the trunk runs west along the band in stages of at most 200 um to the middle
  of the westmost strip. Its nets carry a rule of twice the width and spacing on M6 and M7.
- The core is cut into four strips of 100 um, each split north and south of the band, and each of
  the 8 regions gets a tap buffer on the trunk wire that passes its strip.
- Every clock gate whose registers spread over several regions is copied into each region, in
  groups of at most 400 registers. The 92 gates became 256.
- The tree builder makes the gated branches first and then the trees under the taps, which
  balance the gated branches with their delay. ``apb_clk`` gets its own tree from its pin.
- Taps nearer the pin get delay cells until the latest arrival of each region meets that of the
  latest region.
- Each SRAM clock pin gets a buffer beside it, fed from the ungated tree where the arrival comes
  nearest the mean arrival at the flops.
- The constraints are read again with the tree built, then setup and hold are repaired at SS.

Cause and fix
-------------

The first trunk, tried on the netlist of run 001, had a buffer every 100 um and one tap for each
strip, and left the clock gates where placement had put them. The latest flop came out at 487 ps. A gate such as
``u_ingress.u_s3_gate`` feeds registers from x = 8 to 304 um, so five levels followed the gate,
and the tree builder balanced every region against that branch. Copying each gate into the
regions of its registers brought the slowest gated branch from about 200 ps to 105 ps. Trunk
stages of 200 um took another 7 ps off the west regions against stages of 150 um.

The delay cells first went ahead of the tap buffer as plain ``BUFx2`` cells. Their small input
load made the trunk faster, so the regions that set the target got earlier and the others
overshot by up to 16 ps. The first cell of each chain is now of the tap buffer's own kind, and
the first guess of one cell's delay is 20 ps, so that the regions are met from below.

On this netlist the tool's own tree did not clock the SRAMs early. It put them at 353 to 382 ps,
the same range as its flops. We still take the SRAM pins off and hang them on the register
tree, as the plan says, because their arrival is then ours to set.

From the stage log::

  Clock trunk: 3 buffers, 8 taps, band at 125.8 um
  Clock gates: 92 gates, 164 copies
  Tap matching, round 0: 321.2 312.8 316.1 327.5 284.8 282.2 258.0 295.6
  Tap matching, round 1: 320.9 329.4 316.2 327.3 323.1 321.0 311.8 312.4
  Tap matching, round 2: 320.9 329.4 316.2 327.3 323.1 321.0 327.5 334.1
  SRAM clock pins: 22 at 294.3 to 326.7 ps, flops at 316.5 ps on average

Results
-------

The tool's own tree is rooted at the same pin, with the same buffers, slew aim and skew bound,
on the same placement, and the SRAM pins left on the net.

===============================  ==============  ==============  ======
figure (ps unless stated)        own tree        trunk           target
===============================  ==============  ==============  ======
insertion, flops                 381.7           334.1
insertion, SRAM clock pins       381.7           326.7
insertion, both                  381.7           334.1           350
skew, flops                      28.7            42.8
skew, SRAM clock pins            28.7            32.4
skew, both                       28.7            42.8            80
mean arrival, flops / SRAMs      365.6 / 367.5   316.6 / 311.9
clock buffers on ``clk``         1,388           2,710
clock gates on ``clk``           92              256
===============================  ==============  ==============  ======

Skew here is the spread of late arrivals over the group, without CRPR. The trunk's buffers are
3 on the trunk, 8 taps, 11 delay cells and 22 SRAM clock buffers, and the rest are the tree
builder's. All 2,966 clock cells are SLVT, and SLVT holds 8.3% of all cells. ``apb_clk`` has
8 buffers, an insertion delay of 101.6 ps and a skew of 2.9 ps.

Timing in mode ``func``:

=================================  =========  =========  ========
state                              setup WNS  setup TNS  hold WNS
=================================  =========  =========  ========
placed, ideal clocks               -95.8      -14,514    -2.9
tree built, before repair          -492.7     -73,271    -67.3
after setup and hold repair        +23.4      0          +10.6
=================================  =========  =========  ========

Before repair most of the worst paths end at the enable pins of clock gate copies, whose clock
comes one or two levels ahead of their registers. Hold repair added 1,062 cells of 89.6 um2,
0.35% of the 25,960 um2 of standard cells. The stage ran in 103 to 172 s on 6 threads over
three runs with the same result, the clock report in 5 s and the picture in 15 s.

The clock report fails on a copy of the database whose SRAM clock pins are tied straight to
the clock pin (``make clock-report-fails``)::

  FAIL clk_all_insertion_ps is 2213.3, over 350
  FAIL clk_all_skew_ps is 605.6, over 80

Not done or not checked
-----------------------

- Hold at FF is not repaired, because the flow reads the SS libraries alone. A one-off session
  with both corners found hold at FF at -17.8 ps (TNS -7,393 ps), mostly from ``tcp_data`` into
  the west input registers, and 143 of the 3,036 SRAM inputs failing by up to 12.8 ps. The next
  stage needs both corners in the flow and a hold margin that covers the macros' 50 ps.
- The SRAM hold figures rest on the typical-only SRAM model and are estimates.
- Wires are estimated, the trunk by its own layers. On an earlier netlist OpenROAD's own
  estimate from the DEF, which prices every clock wire as M5, read an insertion delay of 401 ps
  and a skew of 84 ps where the stage's estimate read 329 ps and 44 ps. Routing and extraction
  will decide.
- The floorplan check fails ``chains`` on ``build/flow/cts.def``, because setup and hold repair
  put buffers on the scan inputs and chain nets, and its trace takes only direct SI pins. The
  chains were not traced through those buffers.
- The netlist after the tree was not proved equal to the RTL. It holds the gate copies, and repair
  rebuilt 2,018 cones of logic.
- The sign-off clock checks (slew at typical, port skew) were not run.
