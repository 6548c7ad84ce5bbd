Static drop with a grid over each SRAM
======================================

The first sign-off runs on layout-13 measured 8.49% of static drop on VDD
and 7.54% on VSS, against the specification's 3%, at the SRAMs of outputs 1
and 2. Layout-14 gives each SRAM its own M5 straps, a pair every four M7
periods, joined to its M4 supply pins and stacked to M8. These runs judge
that grid and correct where its stacks land at the SRAM tops.

How the grid was judged
-----------------------

Layout-14's detailed route stopped with open nets, so it has no final DEF.
We wrote a DEF from its routed database (``5_2_route.odb``, by ``read_db``
and ``write_def``) to the path that ``[files] def`` names, and ran only the
drop check::

   signoff run signoff/marsala_xbar.toml --only ir --out build/so-ir -j 2

The check runs the workload on the DEF's netlist, extracts it and takes the
power of each instance (79.1 mW at TT, each SRAM at its Liberty view's
power plus 2.5 mW), then solves
each net fed at its 31 block pins on M9. One run takes 21 to 24 minutes.

To judge a grid change on the same cells and wires, we rebuilt the grid on
a copy of the routed database. The script removes the VDD and VSS special
wires and the M6 and M7 track blockages, sources ``flow/pdn.tcl``, runs
``pdngen`` and ``flow/reserved_tracks.tcl``, and writes the DEF. Signal
wiring and power stay the same, so only the grid differs between runs.
Rebuilt with the committed script of layout-14, the grid matched the
database's shape for shape in every layer and via count. The block pins on
M9 are kept from the database, and pdngen adds no M9 wires over them.

Layout-14's SRAM grid
---------------------

The drop fell to 1.59% on VDD and 1.58% on VSS::

   pass drop/VDD: 1.5909 % (at most 3), 11.1 mV at g_output[0].u_output.u_sram_high.u_macro (33.232, 16.08)
   pass drop/VSS: 1.5764 % (at most 3), 11 mV at g_output[0].u_output.u_sram_low.u_macro (53.59, 16.08)

Every SRAM now sits between 10.0 and 11.1 mV, against 31 to 60 mV on
layout-13. The worst logic cell, a clock buffer beside the SRAM of output 2,
sees 7.9 mV.

The project's rule check (``make check-rules`` on the same DEF) found 18
exceptions to the reserved tracks, all on VDD::

   reserved_tracks FAIL supply via VDD M6 (57.209 29.968)-(57.255 30.000) on the track at y = 29.968 um
   reserved_tracks FAIL 18 exceptions

One VDD strap on M8 (y = 29.81 to 31.41 um) runs across the top edge of
every SRAM (y = 30.16 um) and across the top of its halo (31.16 um). The
SRAM's own M5 straps end at its top, and the core's M5 straps start at the
halo, so each meets that M8 strap only in part. pdngen centres a stack on the
part that overlaps, not on the strap's centre line, and six of those stacks
put their M6 landing on the reserved track at y = 29.968 um. Every stack
on a full crossing sits midway between two reserved tracks, as intended.

The fix
-------

``flow/pdn.tcl`` now moves the M8 straps up by whole M6 periods until no
strap crosses an SRAM's bottom or top edge or the edge of its halo. On this
floorplan that takes six periods (1.536 um), and the straps then lie fully
over an SRAM's M5 straps or fully over the core's. The move keeps every
stack on a free M6 track, and M8 carries no signals. VDD keeps 10 straps on
M8 and VSS 11, where layout-14 had 11 of each.

==============================================  ========  ========  ==========  ==========
run                                             VDD drop  VSS drop  worst SRAM  reserved
                                                                    (mV)        track hits
==============================================  ========  ========  ==========  ==========
layout-13, core straps only                     8.49%     7.54%     59.5        0
layout-14 (``build/so-ir``)                     1.59%     1.58%     11.1        18
layout-14, grid rebuilt (``build/so-ir-v1``)    1.86%     1.58%     13.0        0
==============================================  ========  ========  ==========  ==========

The VDD drop rose by 0.27 points, because each SRAM now meets four VDD
straps on M8, where it met four and part of a fifth before. Both nets keep
more than a point of margin. The rule check passed on the rebuilt layout,
with no exception to the clock layers, the padding or the reserved tracks.

Routing tracks
--------------

The change takes no signal track. To confirm it, we rebuilt the grid on the
clocked database of layout-14 with each script and routed it globally with
the flow's layer adjustments and routing requests (30 congestion rounds, no
repair, 2 threads):

=====================  ===============  ===============  ==============
grid                   M5 resources     M6 resources     overflow
=====================  ===============  ===============  ==============
layout-14              672,668          405,117          5,536
rebuilt                674,009          405,555          5,295
=====================  ===============  ===============  ==============

M2 to M4 kept the same resources, and M7 gained 194. The rebuilt grid has
126 fewer VDD stacks, which frees a few via sites on M5 to M7. The overflow
fell by 4%, which we read as no change.

What was not run
----------------

The rebuilt grid was judged on layout-14's routed wires, which the new
stacks may touch. No detailed route, DRC or whole sign-off has run with it
yet. The drop is static, at TT, with ideal supplies at every M9 pin, as the
architecture places the block's supply pins on M9 and names no bumps. The
pending rows for the drop and the rules still give layout-13's figures.
