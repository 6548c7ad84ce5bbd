Trial clock tree on the placed netlist
======================================

The tree was built by the flow's tree builder on the placements of layout-2,
layout-4 and layout-5, with clock wires estimated with the M6 and M7 values.
All three were made on the netlist with the placeholder scheduling unit. The SRAM
clock pins were taken off the clock nets before the tree, and each SRAM then
got its own ``BUFx12f`` beside its pins, fed from the net above the nearest
leaf buffer of its output's gated tree (``flow/sram_clocks.tcl``). Figures
are arrivals at the slow corner without the OCV derates, with placement
parasitics, from ``make flow-report FLOW_REPORT_STAGE=4_cts``.

==========================  ===============  ===============  ===============
slow corner, ps             layout-2         layout-4         layout-5
==========================  ===============  ===============  ===============
register insertion          307.5 to 340.8   274.2 to 327.1   269.9 to 303.8
spread over all registers   33.3             52.8             33.9
slices                      307.9 to 317.6   274.2 to 293.2   269.9 to 291.1
output units                308.6 to 340.8   275.6 to 321.4   276.1 to 299.9
scheduling unit             307.5 to 318.8   276.1 to 327.1   272.6 to 303.8
SRAM clock pins             324.0 to 340.8   298.4 to 315.3   288.0 to 298.4
hold cells                  11,333           8,618            10,305
==========================  ===============  ===============  ===============

All three trees are inside the limits of 350 ps insertion and 80 ps skew.
The margin on insertion is 9 ps in layout-2 and 46 ps in layout-5, whose
regions keep each unit's registers together. Each SRAM arrives 1 to 7 ps
after the mean of its output's registers. Layout-3 and later allow delay
cells for hold; the hold cells are nearly all on the ingress ports.

The clock gates sit near the root of their branches, so their clock pins
see the edge about 160 ps before the registers that drive their enables.
The worst such check::

   source latency u_sched.schedule_valid[0]$_DFF_P_/CLK    303.9
   target latency g_output[0].u_output.u_clock_gate.u_icg/CLK   -163.6
   clock uncertainty                                        30.0
   CRPR                                                    -10.5
   setup skew                                              159.8

This takes 140 ps from every path into a gate enable. It is not a register
skew, but it must be counted in the output units' enable logic.

Not yet measured: the tree planned in the plan (an M6 trunk from the west
pin to the centre, a balanced M6 and M7 tree to 16 taps), the fast corner,
and anything after routing.
