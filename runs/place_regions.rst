Placement trials: regions for the output units and the scheduling unit
======================================================================

The netlist is that of the port trials, with the placeholder scheduling unit
(14,100 cells, 1,957 um2 with padding, against the plan's 8,700 cells and
1,350 um2).

Cause
-----

In layout-2 the global placer kept the slices under their pins, but it put
each output unit's control far from its SRAM pair, and the placeholder
scheduling unit in the east half (177 to 305 um). Positions of the output
units' registers along the 321.7 um core were:

======  ================  ===================  ====================
output  SRAM pair centre  control registers    write data register
======  ================  ===================  ====================
0       40.2 um           0 to 13 um           23 to 102 um
1       120.6 um          14 to 42 um          57 to 234 um
2       201.1 um          304 to 313 um        69 to 269 um
3       281.5 um          312 to 320 um        68 to 280 um
======  ================  ===================  ====================

The cell order and free list (160 to 192 flops an output) were thus 80 to
110 um from the SRAM address pins they drive.

Fix
---

``flow/regions.tcl`` gives each output unit an inclusive region over its
SRAM pair (10 um beyond it, 2 um on the scheduling unit's side, 32 um high)
and the scheduling unit one between the pairs of outputs 1 and 2, as high as
its cells need at the placement density, but clear of the 16 um north band.

A first try took only the cells named by unit, which are the registers.
The placer then kept the units' unnamed gates out of the regions, and the
placed WNS fell to -306.6 ps (scheduling unit) and -219.6 ps (slice to
output). Members are now also the unnamed gates whose nets reach one unit
alone, found in three rounds over the nets of up to 32 pins.

Result
------

============================  ============  ============
placed, slow corner           layout-2      layout-4
============================  ============  ============
WNS                           -104.7 ps     -456.0 ps
TNS                           -25.4 ns      -337.5 ns
worst slice to output path    -72.6 ps      -5.5 ps
slice to output endpoints     4             1
scheduling unit region use    none          84%
============================  ============  ============

The output units now sit around their SRAMs, and the chains into the write
registers nearly meet at placement. The placeholder scheduling unit does not
fit its region: at 84% it placed worse than when it spread over 130 um, and
after the tree its paths still missed by 133 ps. The region's size is
derived from the unit's cells, so the real unit (about 1,350 um2) will get a
region of about 47 um, and this must be judged again on it.

Slices in the north band (layout-5)
-----------------------------------

In layout-4 a sixth of the beat registers (655 of 4,096) and about half of
the request, grant and window registers sat 20 to 45 um below their pins,
drawn towards the mux chains and the scheduling unit. Layout-5 adds a region
over the 16 um north band for the slices (7,532 cells, 46% of the band).

=================================  ============  ============
placed, slow corner                layout-4      layout-5
=================================  ============  ============
WNS                                -456.0 ps     -446.5 ps
TNS                                -337.5 ns     -276.5 ns
worst slice to output path         -5.5 ps       -74.1 ps
slice to output endpoints          1             25
=================================  ============  ============

The port registers are now at their pins, as the input budgets assume, and
the chains carry the full distance from the north edge to the write
registers (up to 296 um). After the tree and repair the worst chain path
misses by 91.3 ps: the select register's fanout of 30, then an AND-OR stage
in each of six mux groups, 10 gates in all, and the output unit's gated
clock arriving 33 ps before the slice's. This is the case in the plan for a
register at the centre of each chain.

The picture (``place_regions.png``) shows the placement density of layout-5
with the regions: the slices' band along the north edge, the output units
around their SRAMs, and the scheduling unit's region as the dense block at
the centre.
