Marsala-XBAR integration notes
==============================

Marsala-XBAR is one slice of the switch's crossbar plane, a 64-input,
four-output crossbar with a 32-cell buffer behind each output. The chip
places it 128 times as a hard block, in eight planes of 16 slices, with the
ingress column on its north edge and the egress column on its south edge.
The block is flat, the single level ``marsala_xbar``, on ASAP7 at 1.0 GHz,
and holds eight SRAM macros (``fakeregfile_64x64``). What the neighbours see
at the ports and registers is specified in the interface specification
(Marsala-XBAR interface), and how the block is built in the plan
(Marsala-XBAR plan).

The outline was frozen at RTL freeze (commit 403ed43). The die is
334.314 x 70.740 um, and the core 329.99 x 66.42 um with a margin of
2.16 um on each side.

State of the layout
-------------------

The released layout is layout-20, release 1.1, which ``make signoff`` built
from a clean checkout of commit f0d4255 (Layout-20, release 1.1, in the run
records). It is not signed off, because the timing audit behind four checks
does not end within a run, and 19 tracks of global route overflow remain
(Open). The table gives its figures from that run, which reached a verdict
in every check outside the audit, and from the record run on the same
build. Release 1.0 is layout-19, from commit 2cc12ed.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - check
     - result
     - run
   * - global route
     - 19 tracks over the adjusted capacity at the route that detailed
       routing follows, all on edges with free tracks (open)
     - flow
   * - detailed route
     - 0 violations, 0 open nets
     - flow, sign-off routing
   * - DRC
     - no class of error beyond a stock block's (32,827 markers of the
       kit's own classes)
     - sign-off drc
   * - LVS, parasitics
     - no shorts or opens, every loaded net annotated
     - sign-off lvs, parasitics
   * - reset crossing
     - no finding
     - sign-off crossings
   * - setup at SS
     - +29.2 ps in ``func``, +5,389.6 ps in ``shift`` (estimate, see
       Hand-off views)
     - sign-off slack
   * - hold at SS and FF
     - +0.05 ps worst, at FF in both modes at an SRAM's write data pin
     - sign-off slack
   * - clock insertion, skew, clock-pin slew, port registers
     - insertion within 350 ps, skew within 80 ps and port registers within
       30 ps of the mean at every corner, clock-pin slew within 60 ps at TT
       (Clocks)
     - ``make check-clock-tree``
   * - static drop
     - 1.86% on ``VDD``, 1.58% on ``VSS`` (Power)
     - sign-off ir
   * - power at TT
     - 78.2 mW, with each SRAM at its Liberty view's power plus 2.5 mW,
       about 7.1 mW (estimate)
     - sign-off power
   * - slew, capacitance, port buffers
     - pass, 511 port buffers
     - sign-off electrical
   * - manufacturability rules
     - 0 clock-layer, 0 padding and 0 reserved-track exceptions
     - ``make check-rules``
   * - hand-off views
     - pass
     - ``make views``
   * - timing audit (sdc, constrained, exceptions, clocks)
     - not judged, since the audit needs over 8 hours a run, while the
       project's ``make check-constraints`` and ``make check-clock-tree``
       pass on the final SPEF
     - sign-off

Ports and modes
---------------

The port list and the function of every port are in the interface
specification, section Ports. The pins lie on three edges.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 50

   * - edge
     - pins
     - layer
     - ports
   * - north
     - 4,739 (4,481 in, 258 out)
     - M5, with M3 where M5 is full
     - ``ing_data``, ``ing_valid``, ``ing_sop``, ``ing_eop``,
       ``req_valid``, ``req_port``, ``req_mgmt``, ``gnt_valid``,
       ``gnt_port``, ``gnt_mgmt``, ``ing_credit``, ``ing_ready``
   * - south
     - 274 (4 in, 270 out)
     - M5, with M3 where M5 is full
     - ``egr_data``, ``egr_valid``, ``egr_sop``, ``egr_eop``,
       ``egr_mgmt``, ``egr_credit``, ``egr_ready``
   * - west
     - 69 (37 in, 32 out)
     - M4
     - ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - east
     - none
     -
     -

The supplies ``VDD`` and ``VSS`` have their pins on M9 (Power).

.. list-table::
   :header-rows: 1
   :widths: 10 13 11 14 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
     - constraints
   * - ``func``
     - 0
     - 0
     - ``clk``
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``constraints/shift.sdc``

``test_mode`` and ``scan_en`` are static in each mode, and each SDC holds
them and the clock that the mode does not use at constant values. With
``test_mode`` at 1 the clock mux passes ``scan_clk`` to every register but
the reset synchronizer's, and the synchronizer is bypassed. Capture, with
``test_mode`` at 1 and ``scan_en`` at 0, has no constraints of its own.

Hand-off views
--------------

``make views`` builds the final layout if needed and writes the views below
into ``build/views/``. ``make views -o final`` takes the final layout that is
there without running the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - file
     - contents
     - corner
   * - ``marsala_xbar.gds``
     - the layout, with each SRAM as an empty cell
     - none
   * - ``marsala_xbar.lef``
     - the abstract, with the signal pins and the M9 supply pins
     - none
   * - ``marsala_xbar.v``
     - the routed netlist
     - none
   * - ``marsala_xbar_slow.lib``
     - timing model of the functional mode
     - SS, 0.63 V, 100 C
   * - ``marsala_xbar_fast.lib``
     - timing model of the functional mode
     - FF, 0.77 V, 0 C
   * - ``marsala_xbar_slow.spef``, ``marsala_xbar_fast.spef``
     - parasitics extracted from the routed layout
     - the same in both, since ASAP7 has one set of extraction rules
   * - ``marsala_xbar_func.sdc``, ``marsala_xbar_shift.sdc``
     - the constraints of both modes, as in ``constraints/``
     - both, with 5% OCV

Each corner's model and parasitics are written in a session of their own,
because with both corners loaded the fast model takes the clock-to-output
times of the slow one. The models carry the 5% OCV of the functional SDC but
not its input driver, which the model would otherwise count into every arc,
the clock's included. They cover the functional mode only, so scan shift
on the chip is timed on the netlist and parasitics with the shift SDC.

The platform has only a typical Liberty view of ``fakeregfile_64x64``, and
both corners use it with a 10% derate. Every figure that rests on it is an
estimate. These are the block's setup and hold slacks, whose SRAM paths use
the derated view, the SRAM read path of 240 ps in the plan's timing budget,
and the clock tree figures, which carry the SRAM clock pins' load from the
same view. The models' port arcs start or end at flip-flops (interface
specification, section Ports), so they meet the SRAM view only through that
clock load. The power and drop figures take each SRAM at the internal
power of that view plus the specification's 2.5 mW, about 7.1 mW in all,
and are estimates as well. The platform has no layout of the SRAM either,
so DRC and LVS stop at its boundary, and the chip's merge must supply its
layout.

The abstract blocks every layer that the block uses over the whole die,
except the reserved M6 and M7 tracks (Abutment and reserved tracks). A
layout with opens or shorts stops the extraction. ``make views
VIEWS_ALLOW_FAULTS=1`` keeps its parasitics and gives early views.
``make check-views`` checks that the ports of the abstract, the netlist and
both models agree, and that every output is faster in the fast model than in
the slow one.

The other views for the chip are the pin order (`Pin order`_) and the rule
report, ``build/checks/rules.log`` from ``make check-rules``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - clock
     - period
     - mode
     - source
   * - ``clk``
     - 1.0 ns
     - ``func``
     - the chip's core clock, on the west edge
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - the tester, on the west edge, asynchronous to ``clk``

The tree is built by the flow from the ``clk`` pin through the clock mux.
Clock nets above the last buffer level run on M6 and M7 only, and each SRAM
has a clock driver of its own beside its pins. On layout-20 the tree met its
limits at every corner, on the flow's extraction of the final layout
(``make check-clock-tree``, without derating). The check drives ``clk``
with a ``BUFx4_ASAP7_75t_L``, as the functional SDC drives every input, and
holds ``test_mode``, ``scan_en`` and ``scan_clk`` at 0.

======  ===========  ========  ==============  =================  ============
corner  insertion    skew      clock-pin slew  port registers     register
                                                                  mean
======  ===========  ========  ==============  =================  ============
SS      329.7 ps     37.9 ps   48.5 ps         -9.4 to +18.8 ps   302.9 ps
TT      251.0 ps     36.5 ps   34.8 ps         -7.6 to +16.4 ps   229.8 ps
FF      207.2 ps     38.5 ps   29.3 ps         -7.7 to +15.6 ps   188.7 ps
limit   350 ps       80 ps     60 ps at TT     30 ps either way
======  ===========  ========  ==============  =================  ============

The port register column gives the clock arrival of the 4,983 registers
that capture from an input or launch to an output, against the mean of all
10,683 register clock pins in the last column. The worst slew is at an
SRAM's write clock pin, and the latest sinks are output 3's SRAMs.

Every port budget counts from the mean clock arrival at the block's
registers, M, not from the ``clk`` pin. M is the register mean of the
table, so the chip's tree must bring the neighbours' registers into line
with the block's pin plus that mean. Sign-off's own extraction reads M
slightly lower (Port budgets). The first clock buffers sit about
48 um in from the pin, so a weaker driver than a ``BUFx4`` adds to it. The
Liberty models carry the block's own arrival in their arcs from ``clk``.

Reset and ready
---------------

``rst_n`` is asynchronous at the pin and active low. In functional mode it
is synchronized inside the block by two flops on ``clk``, and its wire to the
first stage is held in the SDC, with no hold check. It arrives by 400 ps
after M, and its path to the first stage ends within 1,000 ps, so the wire
takes at most 600 ps. It must
stay low for at least ``RESET_CYCLES`` (4) cycles of a running clock, which
is ``clk`` in functional mode and ``scan_clk`` in test mode. In test mode the
synchronizer is bypassed, and the tester drives ``rst_n`` from ``scan_clk``
within the shift budget.

The ready signals ``ing_ready`` and ``egr_ready`` follow ``rst_n`` at fixed
distances. Edge f is the first rising edge of the mode's clock at which
``rst_n`` is 0, and edge r the first one after it at which ``rst_n`` is 1
again.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - mode
     - clock
     - ready is 0 from
     - ready is 1 again from
   * - functional
     - ``clk``
     - cycle f+2
     - cycle r+10, ``READY_DELAY`` cycles after the two synchronizer edges
   * - test
     - ``scan_clk``
     - cycle f
     - cycle r+8, ``READY_DELAY`` cycles after edge r

With the shortest reset, ready is therefore low for twelve cycles in either
mode. In the cycle in which ready falls, grants, ``ing_credit`` pulses and
egress beats may still come from the state before the reset, and the
neighbours ignore them. From the next cycle until ready rises,
``gnt_valid``, ``gnt_mgmt``, ``ing_credit`` and ``egr_valid`` are 0. While a
ready signal is low the block ignores every input behind it.
The neighbours must act on a low ready within ``NEIGHBOUR_RESPONSE`` (4)
cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - neighbour
     - on ready at 0
     - on ready at 1 again
   * - ingress
     - drops its requests, grants and credit counts for the slice and sends
       nothing
     - may send requests from the first cycle with ``ing_ready`` at 1
   * - egress
     - drops its credit state, and drops a cell whose last beat it has not
       seen
     - advertises all its credits again

``NEIGHBOUR_RESPONSE`` counts from the cycle in which ready falls on the
pins, with one register stage in the neighbour before its response and its
output register after it. A transfer launched before the neighbour acted then
reaches the block's logic at most seven cycles after the fall and meets
ready at 0. A neighbour with more stages on these paths must show that every
such transfer still reaches the block while ready is low. A stale request or
credit taken as new would let the block later send a cell into a full egress
buffer (the design review's case R2-2).

Port budgets
------------

The neighbours must meet these budgets, all counted from the mean clock
arrival at the block's registers, M, which the Clocks section gives per
corner. For an input, the delay is the latest
arrival of new data at the pin, and the minimum the earliest time at which the
data may change. For an output, the delay is what the neighbour needs from
the pin to its next capture edge, so the block's data reach the pin one
period less that delay after the edge.

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 20 20

   * - ports
     - edge
     - direction
     - delay
     - minimum
   * - ``ing_data``, ``ing_valid``, ``ing_sop``, ``ing_eop``
     - north
     - input
     - 400 ps
     - 25 ps
   * - ``req_valid``, ``req_port``, ``req_mgmt``
     - north
     - input
     - 500 ps
     - 25 ps
   * - ``gnt_valid``, ``gnt_port``, ``gnt_mgmt``, ``ing_credit``,
       ``ing_ready``
     - north
     - output
     - 500 ps
     - 0 ps
   * - ``egr_credit``
     - south
     - input
     - 450 ps
     - 25 ps
   * - ``egr_data``, ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_mgmt``,
       ``egr_ready``
     - south
     - output
     - 400 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - west
     - input, output
     - 400 ps
     - 0 ps
   * - ``rst_n`` in ``func``
     - west
     - asynchronous
     - 400 ps, and 1,000 ps to the first synchronizer stage
     - no hold check
   * - ``req_*``, ``ing_data``, ``ing_valid``, ``ing_sop``, ``ing_eop``,
       ``egr_credit`` in ``shift``
     - north, south
     - input
     - 4,000 ps (40% of the period)
     - 25 ps
   * - ``scan_in``, ``rst_n`` and every output in ``shift``
     - all
     - input, output
     - 4,000 ps (40% of the period)
     - 0 ps

The SDC drives every input with a ``BUFx4_ASAP7_75t_L`` and loads every
output with 3 fF. Each of the 511 ports that meet logic, 391 inputs and 120
outputs, has a buffer at its pin since layout-16, a BUFx2 on an input and a
BUFx4 on an output. Every other port meets a register directly, except the
scan ports, which have a BUFx4 each, and ``clk``, which feeds the clock tree.

The functional inputs have a minimum of 25 ps, within the specification's limits, which allow a minimum of up to 50 ps, and the interface specification derives it
in its section Port timing. The block's hold check starts their data 25 ps
after the reference register's early clock, which on layout-20 is 14.1 ps
before M at FF and 23.4 ps before it at SS on sign-off's extraction, where sign-off's extraction puts M at 187.0 ps at FF and 298.0 ps at SS after the ``clk`` pin, slightly below the register mean of the Clocks table. A neighbour's launch at FF
through a DFFHQNx1 and a BUFx4 of the LVT library takes 41.8 ps at 5% early
derate, so a launching register clocked no more than 15 ps before that
early clock needs nothing more. A neighbour built to this block's rules may
clock a port register up to 30 ps before its own mean, and the ingress
columns both send to the block and take from it, so the chip pads those
wires where its clocks fall short rather than skewing the means. Release
1.0 took 0 ps and carried two hold cells on most north input bits for it.

The chip and the neighbours must therefore hold the following:

- In the chip's hold analysis at FF and SS, with its own derates and
  uncertainty, new data reach ``req_*``, ``ing_data``, ``ing_valid``,
  ``ing_sop``, ``ing_eop`` and ``egr_credit`` no earlier than 25 ps after
  the early clock at the block's reference register, and every input is at
  the pin by its delay. On layout-20 that is 10.9 ps after M at FF and
  1.6 ps after it at SS, with M counted from the late arrival at the
  ``clk`` pin.
- In shift mode, and at every capture edge on ``scan_clk``, the same
  inputs keep the 25 ps minimum against the scan clock's reference
  register, in the chip's own hold analysis at FF and SS. The chip's scan
  tree bounds the neighbours' launch as its functional tree does, and the
  wire pads cover the worse of the two trees. The scan inputs and
  ``rst_n`` do not change before M.
- ``scan_en`` is constant in both SDCs, so its change between shift and
  capture is not timed. The tester changes it only while ``scan_clk`` is
  low.
- Every output is captured within its delay. No output changes before M,
  so a register clocked later must cover the difference with its
  own hold margin.
- Every input is driven at least as strongly as by ``BUFx4_ASAP7_75t_L``,
  and every output sees at most 3 fF.
- ``rst_n`` is at the pin by 400 ps after M, and ready
  is answered as in `Reset and ready`_.

Pin order
---------

``make pin-order`` writes the pin order of the final layout
(``6_final.odb``) to ``build/flow/pin_order.csv``, for both neighbours.
``PIN_ORDER_LAYOUT`` names another layout, a DEF or a database, and
``PIN_ORDER_FILE`` another output. The script stops without a file if any
signal port lacks exactly one placed pin on a die edge. The copy for the
neighbours is ``doc/pin_order.csv``, written by ``make signoff`` from
layout-18 and committed unchanged. Layout-19 has the same pins, and its
run wrote the same file line for line. It holds 5,082 pins, 4,739 on the north
edge, 274 on the south and 69 on the west.

The file begins with four lines starting with ``#``, which name the script
and the layout that it read and give the die size, the direction of the
order and the units. A header line follows, and then one line per pin with
these columns:

=============  ==============================================================
column         contents
=============  ==============================================================
``edge``       ``north``, ``south`` or ``west``
``order``      position along the edge from 0, west to east on the north and
               south edges and south to north on the west edge
``port``       the port bit, as in the netlist (``ing_data[675]``)
``direction``  ``input`` or ``output``, as seen from this block
``layer``      the pin's layer
``x``          centre of the pin in um from the die's lower left corner
``y``          the same, upwards
``width``      the pin's size along the edge, in um
``depth``      the pin's size into the die, in um
=============  ==============================================================

The lines run edge by edge, north first, and in order along each edge. The
ingress column takes the north lines and the egress column the south lines.
Each must place its facing pins pin for pin in the same order, at the same x
and on the same layer. The coordinates are those of the block in its own
orientation, so on a slice placed mirrored east to west the order along an
edge runs the other way.

The floorplan places the groups below, and the file gives the positions that
the final layout holds.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - groups, west to east or south to north
     - order within a group
   * - north
     - one group per input, 5.16 um wide, input 0 at the west end, over its
       own slice
     - ``ing_ready`` (input 32 only), ``ing_data`` bits 0 to 63 of the
       input, ``ing_valid``, ``ing_sop``, ``ing_eop``, ``req_valid``,
       ``req_port`` low and high bit, ``req_mgmt`` (input 0 only),
       ``gnt_valid``, ``gnt_port`` low and high bit, ``gnt_mgmt`` (input 0
       only), ``ing_credit``
   * - south
     - one group per output over the 12 um channel between its SRAMs,
       centred 43.4, 111.9, 222.4 and 290.9 um from the west die edge, and
       ``egr_ready`` at the middle of the core
     - ``egr_data`` bits 0 to 63 of the output, ``egr_valid``, ``egr_sop``,
       ``egr_eop``, ``egr_mgmt`` (output 0 only), ``egr_credit``
   * - west
     - one pair per scan chain at 32 equal steps of the core height, chain 0
       at the south, and the clock and mode pins at the middle
     - ``scan_in`` two M4 tracks below ``scan_out``, and ``test_mode``,
       ``rst_n``, ``clk``, ``scan_clk``, ``scan_en`` four tracks apart

Outputs 1 and 2 each stand 14 um further out than (2o+1)W/8 since
layout-15, so that the scheduling unit fits between their SRAM pairs, and
their egress groups moved with the pairs. Every egress group still lies over
its output's channel.

Abutment and reserved tracks
----------------------------

The die outline is the block's boundary, and every signal pin lies on it.
The ingress column abuts the north edge and the egress column the south edge.
The west edge needs room for the chip's clock, reset, test and scan wiring,
and the east edge has no pins. No standard cell lies in the 2.16 um margin
between core and die.

One track in four on M6 and M7 stays empty over the whole outline, for the
chip's grant and telemetry routes across the slice stack. These are the
first track of each layer's grid and every fourth after it, a period of
256 nm. M6 runs east and west over the full width, and M7 north and south
over the full height. The floorplan puts an obstruction on each of them,
and the block's power stacks cross M6 and M7 midway between two of them.
The abstract blocks the rest of every layer that the block uses, M1 to M9,
over the whole die. Each reserved track is open up to the wires on its
neighbouring tracks, so a chip wire on it keeps its spacing. The chip's
routes over the block must use exactly these tracks. The openings in the
abstract's M6 and M7 obstructions show where they are, for example the M6
track at y = 29.968 um.

To carry a route from slice to slice, the chip must place each slice so that
its M6 and M7 track grids fall on the chip's own. Slices along one route
must stand at the same x for the M7 tracks or the same y for the M6 tracks,
and in the same orientation. The rule check (``make check-rules``) reports
every shape on a reserved track. It found 0 on layout-20, with the M8
straps moved clear of the SRAM edges (Static drop with a grid over each
SRAM, in the run records).

Power
-----

The block has two supplies, ``VDD`` and ``VSS``, with its pins on the M9
straps of its mesh. The straps run north and south, 1.6 um wide, with a
``VDD`` and a ``VSS`` strap every 10.752 um, 31 pins on each net. Below them
the mesh has M8 straps, M5 straps with a grid of their own over each SRAM,
and the M1 and M2 rails.

The block is held to a static drop of 3% per rail, measured from its M9
pins. The drop of the chip's grid from the bumps to those pins adds to it,
because drops in a hierarchy add. The chip's grid must therefore stay within
3% less the block's own drop, so that the cells see at most 3% in all.

=====  ===============  ===========================================
rail   block's drop     chip's grid, from the bumps to the M9 pins
=====  ===============  ===========================================
VDD    1.86%            at most 1.14%
VSS    1.58%            at most 1.42%
=====  ===============  ===========================================

The figures are from the sign-off of layout-20. The drop is static, at
TT, with the workload's activity, each SRAM at its Liberty view's power
plus 2.5 mW, about 7.1 mW, and ideal supplies at every M9 pin. The worst
point is an SRAM at 13.0 mV on ``VDD`` and 11.1 mV on ``VSS``. The drop is
therefore measured above the 2.5 mW per SRAM that the specification
requires, and the chip's shares in the table rest on that heavier load.
The block's own limit is 3%, so a chip that needs a larger share for its
grid must have that limit lowered to 3% less its share and the block signed
off again at it.

Scan
----

The block has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, of at
most 600 flip-flops each. Every flip-flop is on a chain except the two of
the reset synchronizer. The chains are stitched by location after global
placement. The flops are put in one order band by band, first the south band
stretch by stretch between the SRAM columns, then the middle band east to
west, then the north band west to east. Within a stretch the order runs up
and down columns 2 um wide. That order is cut into 32 chains of equal
length, to within one flop, and the flow stops if a chain would pass 600.
The contents and lengths of the chains therefore change with each layout.
The flow writes them in shift order to ``scan_chains.txt`` in its results.

Shift needs ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` running,
within the budgets of the shift SDC. The SRAMs are neither read nor written
while ``scan_en`` is 1. ASAP7 scan flops have only an inverted output, so a
chain may deliver its bits inverted. The scan shift check (``make
scanshift``) traces every chain of the stitched netlist against
``scan_chains.txt``, shifts a pattern through every chain in simulation and
reports each chain's length and polarity. The test patterns must follow it.

The kit's Liberty makes the rising arc of each clock gate conditional on
its ``SE`` pin. With ``test_mode`` at 1 by case analysis, a timer that
reads it unchanged finds no clock on the registers behind the four output
clock gates in shift, so their scan paths and 273 of the 560 outputs go
untimed. Sign-off reads a copy of the Liberty without those conditions,
and a chip-level timing run of the shift mode needs the same (Cost of the
timing audit at SS on layout-13, in the run records).

Open
----

- The timing audit behind the sdc, constrained, exceptions and clocks checks
  has not ended on layouts 18 to 20. It makes two passes over every port at
  SS and needs over 8 hours a run (Layout-20, release 1.1, in the run
  records). A search from a port is slow because the timer's clock
  reconvergence pessimism removal keeps a path record for every register in
  a pin's fan-in. Until a run ends, sign-off has not judged the port budgets
  with propagated clocks, the clock-pin slew or the port registers' offsets
  from the mean arrival, and the block is not signed off. The project's
  clock tree check stands in for the slew and the offsets (Clocks), and its
  constraints check for the constraints with the built tree.
- The global route that detailed routing follows has 19 tracks over the
  adjusted capacity, 16 of them at the outer edge of output 1's SRAM pair,
  all on edges with free tracks. Detailed routing left no violation.
  Removing them needs more horizontal room over the SRAM columns, a
  floorplan change (Layout-19, release 1.0, in the run records).
- Hold at FF keeps only 0.05 ps at sign-off, at an SRAM's write data pin,
  so a change of extraction or library could take it below 0.
- ``scan_en`` is not timed between shift and capture, and the settling
  time of its tree is not given.
- The SRAM timing rests on a typical-only view, so the figures named in
  Hand-off views are estimates, and the chip's merge must supply the SRAM's
  layout.
- Abutment with the ingress and egress columns has not been checked for DRC,
  since no layout of the neighbours is available.
- The clock tree is the flow's own, not the planned M6 trunk from the west
  pin, which missed insertion and skew on its routed wires (Planned clock
  tree on layout-14, in the run records). It leaves 20.3 ps of the insertion
  limit at SS.
