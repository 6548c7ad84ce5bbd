Global route overflow and the scheduling unit's wings
=====================================================

Layout-14 global-routed with 6,333 tracks of overflow, and the detailed
router left 4,137 violations and open nets. These runs find the cause and
take the overflow to 85 tracks on the same netlist (frozen RTL, commit
403ed43). They were made at 4 threads with seed 1, and stop after the
global route and its setup repair (``make global-route``).

Cause
-----

Nearly all of layout-14's overflow was horizontal, in a stripe at x 200 to
230 um and y 30 to 66 um, over the SRAM pair of output 2 and east of it
(``congestion.rpt`` binned by 10 x 6 um). Beside an SRAM below its top only
M6 runs east and west, since the SRAMs block M1 to M4, so every net that
crosses a pair's x range takes the bands above the SRAMs. About 2,100 nets
cross x = 220 um there, against 1,700 over output 1's pair.

The stripe is the east wing of the scheduling unit's region. With the pairs
at (2o+1)W/8 the gap between the pairs of outputs 1 and 2 was 49.7 um, and
the region added two wings of 38.5 x 12.9 um in the middle band over both
pairs. That band is where mux groups 3 and 4 and their chain registers
belong. Labelling each cell with the unit that its named neighbours belong
to showed that logic moved out of its groups:

==================================  ===========  =====================
cells of layout-14 at global route  home x (um)  placed x, median (um)
==================================  ===========  =====================
group 3 far chain registers         124 to 165                      95
group 4 far chain registers         165 to 206                     238
slice 39 and its mux logic                  206                    232
slice 30 and its mux logic                  163                    206
==================================  ===========  =====================

Group 4 registers the far part of outputs 0 and 1, which lie west, but its
registers sat in the east half of the chain register strip, and group 3's
the other way round. Both far parts therefore crossed the middle of the row
twice.

Fixes
-----

* Outputs 1 and 2 each move 14 um outward (``SRAM_MIDDLE_SPREAD``), so
  the gap between their pairs is 77.8 um wide and the scheduling unit's
  region is a single block of 77.8 x 42.5 um at its density of 0.75, with
  no wings. This moves the SRAM pairs and the egress pins of both outputs,
  and the plan's Floorplan section says so.
* The far chain registers take two regions, each on the side of the output
  that they feed (``flow/regions.tcl``).
* A buffer stands at each of the 511 ports that meet logic (391 inputs and
  120 outputs), at the pin (``flow/port_buffers.tcl``). The other ports
  meet only registers and keep their direct connection.
* The global route no longer runs with ``-allow_congestion``.

Runs
----

=====  ==========================================  ========  ==========  ============  =============  ==============
run    change from the row above                   overflow  demand      wire (um)     after repair   setup / hold
=====  ==========================================  ========  ==========  ============  =============  ==============
14     pairs at (2o+1)W/8, region with wings       6,333     1,787,893   1,235,151     n/a            -38.1 / -3.2
15a    14 with every far chain register west       14,977    1,937,400   1,341,921     32,905         -120.6 / -7.4
15b    outputs 1 and 2 moved out, no wings         64        1,400,480   960,390       226            +18.7 / -12.5
15c    15b with registers on their output's side   65        1,407,028   965,059       302            +25.6 / -13.5
15d    15c with the 511 port buffers               85        1,430,576   980,958       299            +17.7 / -0.1
=====  ==========================================  ========  ==========  ============  =============  ==============

Overflow is in tracks over the adjusted capacity after the global route,
before repair. After the setup repair every overflowing edge still had free
tracks, since the adjustment holds back part of each layer ("all have free
tracks"). Setup and hold are the worst slack at the slow corner in ps, on
the global route's wires, after the setup repair. Run 15a is a script
fault: its name match missed every register, so all 260 went west. It is
kept, since it shows what the far registers cost on the wrong side.

The overflow left in 15d lies at the outer edges of the two middle pairs
(x 90 to 100 um and 235 to 240 um) and the west edge of output 3's pair. The
port buffers cost 20 tracks of overflow and 16,000 um of wire. Hold at
global route moved from -13.5 to -0.1 ps with them; the paths behind that
change were not read.

On the global route's wires, before its setup repair, the worst path of 15d
missed by 103.2 ps, into group 3's far chain register for output 2 (54
endpoints). Those registers now sit in the east strip, so the far part's
first leg is longer. The repair resized 3,931 cells and ended at +17.7 ps,
with its worst path in the scheduling unit.
