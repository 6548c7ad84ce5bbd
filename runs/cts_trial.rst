Trial clock tree on the placed netlist
======================================

The tree was built by the flow's tree builder on the placements of layout-2
and layout-4, with clock wires estimated with the M6 and M7 values. The SRAM
clock pins were taken off the clock nets before the tree, and each SRAM then
got its own ``BUFx12f`` beside its pins, fed from the net above the nearest
leaf buffer of its output's gated tree (``flow/sram_clocks.tcl``). Figures
are arrivals at the slow corner without the OCV derates, with placement
parasitics, from ``make flow-report FLOW_REPORT_STAGE=4_cts``.

==========================  ===============  ===============
slow corner, ps             layout-2         layout-4
==========================  ===============  ===============
register insertion          307.5 to 340.8   274.2 to 327.1
spread over all registers   33.3             52.8
slices                      307.9 to 317.6   274.2 to 293.2
output units                308.6 to 340.8   275.6 to 321.4
scheduling unit             307.5 to 318.8   276.1 to 327.1
SRAM clock pins             324.0 to 340.8   298.4 to 315.3
==========================  ===============  ===============

Both trees are inside the limits of 350 ps insertion and 80 ps skew, but
with only 9 to 23 ps of margin on insertion. In layout-4 the spread comes
from the scheduling unit's dense region (51 ps inside it) and from the
output units' gated branches (46 ps). Each SRAM arrives 1 to 7 ps after the
mean of its output's registers.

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
