Placement of the real netlist: scheduling unit, placed repair and a trial tree
==============================================================================

These runs are the first on the netlist with the real scheduling unit. The
RTL was that of the commit "Build the scheduling unit's prefix trees from
generate blocks", with the chain registers at the centre of each row.
Synthesis gave 47,092 cells, 10,939 registers and 8,704 um2. Runs were made
at 8 threads with seed 1. Figures are at the slow corner with 5% OCV and
30 ps uncertainty, on placement parasitics, from ``make flow-report``.

The scheduling unit is much larger than planned. It holds 2,653 flip-flops,
and with the gates whose nets reach it alone it has 19,647 cells and
2,819 um2 with padding, against the plan's 1,700 flip-flops, 8,700 cells and
1,350 um2.

layout-6: the unit does not fit its region
------------------------------------------

The region between the SRAM pairs of outputs 1 and 2 is 51.1 um wide and
51.5 um high below the north band. The global placer stopped with the unit
at 107% of it (GPL-0301). ``flow/regions.tcl`` now widens the region in the
middle band, above the output units' regions, until it holds the unit's
cells at its density. At the placement density of 0.60 that made a T of
51.1 um over the full height and 157 um in the middle band.

Placed WNS was then -992 ps, with 2,384 failing endpoints, all inside the
scheduling unit. The stock flow repairs only slew and capacitance before the
tree, so weak gates drove long wires (an ``OR4x1`` on 24.5 fF with 268 ps
of slew, a ``NAND2x1`` on 24.9 fF taking 247 ps). The placer's rebuffering
had also used HB delay cells as buffers, at 111 and 187 ps each on the reset
path.

The placed-design check found two faults of the flow on this run, both now
fixed: the east SRAM of each pair stood 2 nm off the site grid, because the
channel of 12 um is no whole number of sites, and the 32 scan output buffers
had no supply, because they were made after the supplies were joined.

layout-7 and layout-8: setup repair on the placement
----------------------------------------------------

``flow/detail_place_post.tcl`` now repairs setup on the placement's wires
before the placed DEF is written, and the HB cells are barred until the hold
repair after the tree. Layout-7 reached +51.2 ps, but the detailed placement
stage of the flow sets no cells apart, so its repair had used the narrow
cells that the flow bars. It is not counted. Layout-8 tells the repair the
barred cells and reached -112.9 ps, again only inside the scheduling unit.

The worst path of layout-8 runs from ``pending_q[211]`` to the conflict
priority ``priority_q[2]`` through 27 gates and about 357 um of wire, with a
span of 63 um. The worst 20 paths take 26 to 43 gate levels, and those of
43 levels carry 690 to 800 um of wire: they cross the 157 um region several
times.

layout-9: a denser region for the scheduling unit
-------------------------------------------------

The region is now sized for a density of 0.75 (``SCHED_DENSITY``), and the
placer raised the target in it to 0.77 by itself. The middle band part
shrank from 157 to 109 um. Before repair the WNS was -472 ps against
-559 ps, and after repair every path met::

   Stage 3_place, slow corner, 5% OCV, placement parasitics
   WNS 51.0 ps, TNS 0.0 ps, hold WNS -9.9 ps
   Core 22646.4 um2, cells, taps and macros 10516.2 um2, utilisation 46.4%
   Logic cells 56217, SLVT 9881 (17.6%)

   slack ps  levels  wire um   span um  start -> end
   51.0          28    295.6      62.1  u_sched.incoming_q[51]$_DFF_P_/QN -> u_sched.count_q[557]$_DFFE_PP_/D
   53.4          29    324.3      71.8  u_sched.incoming_q[216]$_DFF_P_/QN -> u_sched.free_q[57]$_DFF_P_/D
   57.0          30    385.7      65.6  u_sched.incoming_q[40]$_DFF_P_/QN -> u_sched.priority_q[2]$_DFFE_PP_/D

The scheduling loop thus meets its cycle at placement with ideal clocks,
with 28 to 30 gate levels and 250 to 390 um of wire on its worst paths. The
hold figure is with ideal clocks, before the tree.

=================================  ==========  ==========  ==========
placed, slow corner                layout-6    layout-8    layout-9
=================================  ==========  ==========  ==========
scheduling region, middle band     157 um      157 um      109 um
setup repair on the placement      no          yes         yes
WNS                                -992.0 ps   -112.9 ps   +51.0 ps
TNS                                -1,487 ns   -19.6 ns    0
failing endpoints                  2,384       899         0
utilisation                        44.7%       46.2%       46.4%
logic cells                        52,702      56,123      56,217
SLVT share                         13.3%       11.5%       17.6%
=================================  ==========  ==========  ==========

The placement picture (``place_scheduling.png``) shows layout-9: the slices
along the north edge, the four SRAM pairs on the south edge, and the
scheduling unit as the dense block between the pairs of outputs 1 and 2,
widening into the middle band.

Trial clock tree on layout-9
----------------------------

``make cts`` built the tree, hung each SRAM on its own ``BUFx12f`` driver
next to its pins, and repaired setup and hold at both corners. At the slow
corner setup then met at +4.2 ps and hold at +8.6 ps, with 68,026 cells
(51.0% of the core) and 12.6% SLVT. Hold repair inserted 10,962 cells, of
which 8,365 are on paths from input ports. The same step on layout-8 had
left setup at -118.9 ps and hold at -67.9 ps, with 12,173 hold cells (9,780
on input port paths).

The project's tree check (``make check-clock-tree-placed``, clock wires
with the M6 values, no SDC):

=======  ==========  ========  ==========================
corner   insertion   skew      SRAM clock pins
=======  ==========  ========  ==========================
SS       239.2 ps    71.0 ps   188.4 to 194.1 ps
FF       137.8 ps    37.6 ps   109.5 to 113.2 ps
TT       175.6 ps    50.9 ps   137.8 to 142.1 ps
=======  ==========  ========  ==========================

The latest sink at every corner is the reset synchronizer, and the earliest
a chain register in mux group 3. With the functional SDC, and so its driving
cell on the clock port, the same check gives 258.1 ps and 77.9 ps at SS and
148.1 ps and 41.3 ps at FF, which leaves 2 ps of the skew limit. The flow's
own report, which takes the clock wires as the mean of M6 and M7 and times
with the router's estimate, gives more: 253.1 to 371.3 ps at the slow
corner, a spread of 118.2 ps, with the slices at 275.8 to 364.1 ps and the
scheduling unit at 274.3 to 371.3 ps. The estimates disagree by up to
110 ps, so insertion against 350 ps and skew against 80 ps are not settled
until the tree is timed on extracted wires.

Global route
------------

The router ran on layout-8 and on layout-9, each with its tree, the reserved
tracks, the stock layer adjustment of 0.25 and the clock on M6 and M7
(``make global-route``). Both ended with overflow, nearly all of it on the
horizontal layers. The totals by layer of layout-9::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              538695        366768           68.08%             6 /  0 / 12040
   M3              779669        436840           56.03%             0 /  5 / 621
   M4              587609        465707           79.25%             5 /  0 / 12873
   M5              590083        304985           51.69%             0 /  4 / 553
   M6              346807        278223           80.22%             4 /  0 / 17009
   M7              346986        131718           37.96%             0 /  2 / 537
   Total          3189849       1984241           62.20%            15 / 11 / 43633

The router's congestion report, summed by ``flow/congestion_bands.py``:

=====================================  ==========  ==========
overflow in the congestion report      layout-8    layout-9
=====================================  ==========  ==========
total of the final report              69,848      43,633
north band                             26%         31%
middle band                            36%         34%
south band                             38%         35%
within 1.5 um of the north band edge   6%          6%
=====================================  ==========  ==========

By column the overflow gathers over the output units. In layout-9 the
columns of 40 to 60, 100 to 120 and 200 to 240 um from the west edge hold
82% of it, over outputs 0, 1 and 2. At output 2 it sits over the two SRAMs
themselves (195 to 205 and 215 to 225 um) at every height, and little in
the channel between them. The SRAM view blocks M1 to M4, so a wire that
crosses an SRAM column east or west has only M6 there, of which a quarter
is reserved, over 28 um of the 67.5 um core height. The edge named in the
design review is therefore not the limit, but the east-west wiring across
the SRAM columns is. The denser scheduling region of layout-9 took over a
third off the overflow.

Not checked
-----------

Hold at the fast corner was repaired but not reported. No detailed route, extraction
or sign-off timing was run. The SRAM timing rests on its typical-only view,
so the SRAM read path figures are estimates.
