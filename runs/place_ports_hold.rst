Placement trials: port buffers and hold at the ports
====================================================

Runs layout-1 to layout-3 took the flow through the floorplan, placement and
the trial clock tree (``make cts``). The netlist came from the RTL of the day,
with the scheduling unit replaced by a placeholder of the same ports, since
its RTL was not yet written. The placeholder has 14,100 cells against the
8,700 of the plan, so its own paths say nothing about the real unit. All
figures are at the slow corner with 5% OCV and placement parasitics; global
routing was not run, so the overflow and DRC columns of the table are empty.

layout-1: stock port buffers
----------------------------

The flow put a buffer on every port (4,487 inputs and 528 outputs, all
``BUFx3_ASAP7_75t_SL``). After the tree, hold repair added 12,062 buffers
and still left 1,016 ingress endpoints failing, and the first flop of each
scan chain, worst -76.6 ps. The block then had 69,191 cells.

The hold misses are at the ingress port registers. The port budgets count
from the mean clock arrival, through a reference register near the mean. In
a hold check that register's clock is taken early and the port register's
late, so the 5% OCV on some 300 ps of latency costs about 30 ps, with no
reconvergence credit, and the port register's own offset from the mean
comes on top. The worst path of layout-2 shows it::

   clock network delay (propagated)   280.4   (reference, early)
   ing_data[675] (in)                 288.8
   beat_data[35]$_DFF_P_/CLK          334.7   (late, with 8 ps uncertainty)
   library hold time                    7.2
   slack                              -53.1

layout-2: no port buffers
-------------------------

The port registers sit at their pins, so we set ``DONT_BUFFER_PORTS``. The
placed WNS was -104.7 ps (scheduling placeholder); the worst real path ran
from a slice's beat register through the mux chain to output 1's write
register over 282 um (-72.6 ps). After the tree and repair, setup met
(+1.9 ps) and hold repair added 11,333 buffers, leaving -53.1 ps. The block
had 64,246 cells, 22.7% of them SLVT.

layout-3: delay cells for hold
------------------------------

The kit's narrow cells are barred for pin access, which also barred the HB
delay cells. With those allowed, hold repair needed 8,513 cells and reported
no hold check left unrepaired at either corner (the slack was not measured).

=========  =============  ============  =============
run        port buffers   hold cells    hold WNS (ps)
=========  =============  ============  =============
layout-1   5,015          12,062        -76.6
layout-2   none           11,333        -53.1
layout-3   none           8,513         repaired
=========  =============  ============  =============

Open: some 8,500 hold cells on 4,481 ingress bits are a sixth of the planned
cell count. They follow from the port budgets' reference register and the
OCV on the full latency, not from the layout.
