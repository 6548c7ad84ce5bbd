Layout of the frozen RTL: port buffers, SRAM grid and clock routing
===================================================================

Layout-14 is the first layout of the frozen RTL (commit 403ed43, the reset
bypass drawn as a kit AO22 cell). Synthesis gave 8,143.1 um2 of cells, and
the outline script made a core of 329.99 x 66.42 um. Runs were made at 8
threads with seed 1, except the global-route trials, which ran at 4.

Changes from layout-13
----------------------

* Each SRAM has its own grid of M5 straps, a pair every four M7 periods
  (1.024 um), joined to its M4 supply pins and stacked to M8 on the free M6
  and M7 positions. The core straps had crossed each SRAM once or twice, and
  the first sign-off runs measured 8.49% of static drop at the SRAMs.
* Each scan input has a buffer at its pin, since the worst hold miss of the
  sign-off runs was at a scan input with no buffer. The tie cell and any
  buffer left in front of a scan output are removed when the output moves to
  its chain.
* The 58 clock nets above the last buffer level are handed to the router
  with a request to stay on M6 and M7 and to be routed first
  (``tools/route_requests.tcl``). Layout-13 had 83 clock-layer exceptions
  from the detailed router.

Port buffers
------------

Sign-off asks for a buffer at every switching port, and the first try of
layout-14 (layout-14a) let the flow buffer every port before global
placement. That put 4,486 input and 528 output buffers into the north band
and beside the egress pins. Global routing without repair then overflowed
on 41,224 tracks, against 7,508 for layout-13. Two trials on the same
netlist separated the causes:

=========================================  ===========  =========
global route, no repair                    overflow     vertical
=========================================  ===========  =========
layout-14a, port buffers and SRAM grid     41,224       11,027
layout-14b, port buffers, old grid         35,250       9,594
layout-14, SRAM grid, no port buffers      6,333        344
=========================================  ===========  =========

The port buffers cost the overflow, and the SRAM grid does not. The port
registers stay on their pins (``DONT_BUFFER_PORTS = 1``), and the 347 ports
without a buffer stay an open sign-off item. After the tree, layout-14a
had +45.5 ps of setup and +16.6 ps of hold at SS on placement parasitics,
with 64,275 cells.

Global route
------------

Layout-14 routed globally with 6,333 tracks of overflow before repair. The
setup repair on the global route's wires then ended at -38.1 ps of setup
and -3.2 ps of hold at SS (estimates on the global route's wires).

Detailed route
--------------

The detailed router ran for 32 minutes on 8 threads and stopped by itself
with violations left, as on layout-13::

   [WARNING DRT-9910] 4137 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3821 to 3554 in 16 passes).

That is 4,137 violations against 5,252 on layout-13. Nets were left open,
so the flow stopped at its check for unrouted nets, and the routed database
``5_2_route.odb`` was kept. The fill, the GDS and the final netlist of
layout-14 were not made. The clock-layer rule, the reset crossing, hold at
the scan inputs and the static drop with the SRAM grid were therefore not
judged on this layout, and the sign-off figures in the pending list are
still those of layout-13.
