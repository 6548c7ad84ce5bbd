Detailed route, ECO and sign-off checks of layout-15 and layout-16
===================================================================

Layout-15 is run 15d of the global route trials (Global route overflow and
the scheduling unit's wings) taken to GDS with ``make final`` at 8 threads,
commit 53e43ef. Layout-16 adds the fixes that layout-15's checks called for.
Both are on the frozen RTL.

Layout-15
---------

The global route left 85 tracks over the adjusted capacity and no edge short
of tracks. The detailed router reached 0 violations in 197 s, and the flow
wrote the fill, the final database and the GDS. The whole flow took about
18 minutes from synthesis.

Sign-off was run on it with every check but the timing audit's four and the
function checks (``--only``, ``-j 6``, 41 minutes):

=============  ======  =====================================================
check          result  figures or failing lines
=============  ======  =====================================================
routing        pass    0 open nets, the pending row no longer needed
drc            pass    no rule beyond a stock block's, on 55 of 272 windows
lvs            pass    no shorts or opens
parasitics     pass    every loaded net annotated
crossings      pass    the reset bypass as a kit AO22 cell, no finding
ir             pass    within 3% on both rails
power          pass    78.7 mW at TT
slack          open    setup +42.6 ps; hold -0.8 ps (func, FF), -1.7 ps
                       (shift, SS) and -1.9 ps (shift, FF), 7 endpoints
electrical     fail    slew and capacitance pass; 3 ports meet logic with no
                       buffer: ``req_valid[4]``, ``[11]`` and ``[59]``
=============  ======  =====================================================

Each passing check failed only its pending row, which the record check asks
to remove. The project's checks passed floorplan, SLVT share (4.06%) and the
clock tree (SS 327.5 ps insertion and 58.3 ps skew, FF 204.3 and 46.4, TT
247.6 and 48.0, on the flow's extraction). The rule check had 0 clock-layer
and 0 padding exceptions, and 18 on the reserved tracks, where the stacks of
the SRAM grid's M8 straps landed on the reserved M6 track at y = 29.968 um.

Three port buffers were missing because timing repair after the tree removed
them as redundant. The hold misses are all on scan inputs, the first by
0.8 ps at FF in functional mode.

Layout-16
---------

* The port buffers are marked do-not-touch for repair.
* The M8 straps move clear of the SRAM edges, so no stack lands on a
  reserved track (Static IR drop with a grid over each SRAM).
* A timing ECO follows the detailed route (``flow/eco.tcl``). It extracts
  the routed wires, repairs hold at both corners with a 5 ps margin,
  legalizes only new and resized cells, and routes again the nets whose pins
  changed.

On layout-16 the ECO rerouted 1,140 nets and took hold from -1.57 to
+10.74 ps on the flow's extraction, with setup at +32.86 ps before and after.
The route stage took 156 s in all. The rule check then found 0 clock-layer
and 0 reserved-track exceptions, but 228 padding exceptions: the ECO had
legalized its hold buffers without the placement's padding, against cells
with five or more signal pins. The ECO now sources the padding first.

Sign-off was run on layout-16 as on layout-15, with the function checks
left out (``--only``, ``-j 6``, 29 minutes). Every check passed: routing,
DRC, LVS, parasitics, crossings, equivalence, structure, placement, grid,
macros, corners, power, IR, slack and electrical. The items that failed were
the pending rows that no longer had a miss under them, and the goals check,
which had no bench figure in a run without the bench.

=====================  ======================  ======================
figure                 layout-15               layout-16
=====================  ======================  ======================
setup, worst (SS)      +42.6 ps                +39.4 ps
hold, worst            -1.9 ps (shift, FF)     +5.6 ps (shift, FF)
hold, func at FF       -0.8 ps                 +9.7 ps
static drop VDD / VSS  within 3%               1.86% / 1.58%
power at TT            78.7 mW                 78.2 mW
cell area              8,800.8 um2             8,856.7 um2
placed cells           n/a                     60,887
wire                   823,220 um              824,206 um
=====================  ======================  ======================

The clock tree on the flow's extraction of layout-16 had 326.7 ps of
insertion and 52.1 ps of skew at SS, 244.6 and 41.8 ps at TT and 199.3 and
38.9 ps at FF (``make checks``).
