East-west wiring across the SRAM columns, and the first route
=============================================================

These runs take the slice from the trial tree of layout-9 to a routed
layout. Layout-9 was placed on the netlist of the commit "Build the
scheduling unit's prefix trees from generate blocks". Layout-10 and later
are on the netlist of "Set OUTSTANDING to 4", which also holds the chain
registers, rebuilt by ``make synth``. The outline follows the new cell area
at 46%, so the core is 21,925 um2 against 22,646. Runs were made at 8
threads with seed 1. Timing is at the slow corner with 5% OCV from
``make flow-report``. Overflow is the global router's total.

Cause
-----

Layout-9 overflowed on 43,633 tracks, 96% of them on M2, M4 and M6. We
matched the nets of every overflowing edge in the router's congestion report
to the units of their pins in the clocked DEF. Of the horizontal overflow,
79% lies over the x range of an SRAM column, at every height, and a quarter
of it over the columns below the SRAM tops, where only M6 runs east and
west. The nets with pins on both sides of a column below its top were
mostly these:

===================================================  ====
nets across an SRAM column below its top (layout-9)  nets
===================================================  ====
scan links, one strip of flops per chain              511
slice and mux group gates in the south band           431
hold buffers                                          223
management unit and its repair buffers                266
output units to their egress pins and SRAMs           431
scheduling unit and its repair buffers                 68
scan enable tree                                       32
===================================================  ====

The management unit had no region. The placer had put 3,319 of its 3,499
cells into the south band, in two groups 140 um apart, between the SRAM
pairs of outputs 0 and 1 and of outputs 2 and 3, so its own wires crossed
output 1, the scheduling unit and output 2 at SRAM height. Each scan chain
took a strip of flops across the whole row and back, so the chains of the
south band crossed every column twice. The output units reached 10 um past
their SRAMs, and their cells there reached the SRAM pins in the channel
under the SRAMs. The far chain registers sat in the south band next to the
unit they feed.

Fixes
-----

``flow/regions.tcl`` now gives each output unit its channel and a cap over
its pair, as high as its cells need at 70%, and puts soft blockages beside
the pairs below their tops, which come off before the fill. The management
unit has a region at the west end of the middle band, and the far chain
registers a strip at the bottom of the middle band beside the scheduling
unit. The scheduling unit stops 4 um below the north band, which leaves the
slices over it room for their own gates and mux groups. ``flow/scan_stitch.tcl``
orders the flops band by band, each stretch between two SRAM columns whole,
and up and down columns of 2 um, then cuts the order into the 32 chains.

The global placer keeps every other cell out of a region, and so does
legalization. In layout-10 every clock buffer and the buffers of the placed
repair ended outside all regions, one leaf buffer 80 um from its 32 flops
of the scheduling unit, with 197 ps of clock slew and setup at -313.3 ps
after the tree. ``flow/detail_place_pre.tcl`` now removes the regions once
global placement is done.

``flow/global_route_pre.tcl`` sets the router's adjustment by layer. M2
keeps the platform's 0.25 for pin access and M3 0.20 for the vias above it.
M4 keeps 0.10 for the SRAM pins. M5 to M7 get 0.05, since the reserved
tracks on M6 and M7 are obstructions that the router already counts, and no
pin lies on those layers inside the core. On the placement of layout-9 the
M6 and M7 adjustment alone took the overflow from 43,633 to 28,194.

Runs
----

=========================================  ==========  ==========  ==========  ==========  ==========
run                                        layout-9    layout-10   layout-11   layout-12   layout-13
=========================================  ==========  ==========  ==========  ==========  ==========
netlist                                    old         OUTST. 4    OUTST. 4    OUTST. 4    OUTST. 4
regions kept through legalization          yes         yes         no          no          no
far chain register region                  none        full band   full band   strip       strip
scheduling unit under the north band       up to it    up to it    up to it    up to it    4 um gap
placed WNS                                 +51.0 ps    +38.9 ps    +38.0 ps    +30.9 ps    +48.1 ps
WNS after the tree                         +4.2 ps     -313.3 ps   n/a         +40.1 ps    +40.6 ps
cells after the tree                       68,026      n/a         n/a         62,948      61,041
utilisation after the tree                 51.0%       n/a         n/a         50.4%       49.6%
overflow, M6 and M7 at 0.05                28,194      147,584     119,414     16,476      16,090
overflow, M4 at 0.10, M5 to M7 at 0.05     n/a         n/a         n/a         n/a         7,030
=========================================  ==========  ==========  ==========  ==========  ==========

Layout-9 is given with its committed placement and the adjustment of M6 and
M7 only. Layout-11 was not timed after the tree. In layout-12 the overflow
that was left stood under the slices over the scheduling unit, whose gates
and mux groups had been pushed east and west of it. The worst paths after
the tree of layout-13 take 23 gate levels and 100 to 190 um of wire, against
28 to 30 levels and 300 to 390 um in layout-9::

   Stage 4_cts, slow corner, 5% OCV, placement parasitics
   WNS 40.6 ps, TNS 0.0 ps, hold WNS 22.8 ps
   Core 21925.4 um2, cells, taps and macros 10865.4 um2, utilisation 49.6%
   Logic cells 61041, SLVT 1214 (2.0%)

Global route and repair
-----------------------

The route of layout-13 was tried with three kinds of repair at global
route, each judged on the global route's wires (``make flow-report
FLOW_REPORT_STAGE=5_1_grt``):

===========================================  ============  ============  ============
layout-13 at global route                    no repair     flow's own    setup only
===========================================  ============  ============  ============
WNS                                          -533.0 ps     -75.8 ps      +10.4 ps
TNS                                          -47.5 ns      -0.18 ns      0
hold WNS (slow corner)                       -26.8 ps      +4.9 ps       -23.7 ps
cells                                        61,041        74,051        62,542
utilisation                                  49.6%         54.7%         50.7%
overflow                                     7,508         12,436        7,428
detailed route                               stopped       45,375 left   see below
===========================================  ============  ============  ============

Without repair, the chains from the slice registers through the mux groups
missed by 300 to 530 ps. Weak gates there drive the wires that the router
gave them (an ``SDFHx1`` on 15.1 fF with 194 ps of slew, an ``AND3x1`` on
17.7 fF with 231 ps), and the slice registers are clocked 73 ps after the
output units. The flow's own repair met setup within 76 ps but added 9,800
hold buffers, mostly on the scan inputs of the slices. The detailed router
then began with 96,512 violations and stopped after 11 rounds with 45,375
and 12 open nets. ``flow/global_route_post.tcl`` now repairs setup alone,
which resized 7,995 cells and added no buffer.

Detailed route
--------------

The detailed router ran on the setup-only repair with the signal layers M2
to M7, the reserved tracks as obstructions and the clock nets above the
leaf buffers guided on M6 and M7. It took 26 minutes on 8 threads and
stopped by itself, since the count fell too slowly::

   [WARNING DRT-9910] 5252 violations are left after 5 rounds; this call does not close the route.
   Violations left: 937 Lef58EolKeepOut on M4, 772 Lef58EolKeepOut on M2, 572 Short on M6,
   381 Lef58SpacingEndOfLine on M2, 364 Lef58EolKeepOut on M6, 313 Lef58SpacingEndOfLine on M4,
   229 Short on M2, 191 Short on M4.

=================  ========  ========  ========  ========  ========  ========
round              0         1         2         3         4         5
=================  ========  ========  ========  ========  ========  ========
violations         214,930   129,304   61,694    19,372    11,795    7,502
=================  ========  ========  ========  ========  ========  ========

The end state has 5,252 violations with 21 open nets (1,116 shorts in
all). ``flow/detail_route_post.tcl`` keeps that database, and the fill,
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds`` were
made from it (94,914 fill cells, SRAMs as empty cells). The extraction of
the final report refused the layout (``RCX-0577 1407 faults of the layout;
no parasitics are kept``), so the flow wrote no SPEF and timed nothing on
extracted wires. The remaining overflow lies over outputs 2 and 3, in the
middle band at 30 to 45 um and over the whole height of output 3's pair.

Checks on the routed layout
---------------------------

``make checks CHECK_SPEF=`` on ``6_final.def``, with the clock tree timed on
estimated wires since there is no SPEF:

==============  ======  ==================================================
check           result  figures
==============  ======  ==================================================
rules           FAIL    83 clock-layer exceptions on 13 of the 48 clock
                        nets above the leaf buffers (M3 to M5 runs away
                        from pins); padding and reserved tracks 0
floorplan       PASS    45.8% at floorplan, 4.97:1, 32 chains of at most
                        334 flops
vt_share        PASS    SLVT 6,903 of 63,120 cells, 10.9%
clock_tree      PASS    SS insertion 238.6 ps, skew 72.1 ps; FF 138.4 and
                        36.4 ps (placement estimate)
==============  ======  ==================================================

The clock-layer exceptions are 49 wires and 34 vias: 41 wires on M5, 6 on
M4 and 2 on M3, from 0.03 to 22.9 um long (``clknet_0__011521_`` has an M4
run from x 46.1 to 69.0 um). The global route had these nets on M6 and M7
only, and the detailed router added the lower runs. A routing pass of
their own, on M6 and M7 and ahead of the other nets, is the next fix.

``route_first.png`` shows the routed layout.
