Marsala-XBAR integration notes
==============================

Marsala-XBAR is one slice of the switch's crossbar plane, a 64-input,
four-output crossbar with a 32-cell buffer behind each output. The chip
places it 128 times, in eight planes of 16 slices, with the ingress column on
the north edge of each slice and the egress column on the south. The block is
flat, the single level ``marsala_xbar``, on ASAP7 at 1.0 GHz, and holds
eight SRAM macros (``fakeregfile_64x64``). What the neighbours see at the
ports and registers is specified in the interface specification
(Marsala-XBAR interface), and how the block is built in the plan
(Marsala-XBAR plan).

The block is not signed off. Its latest layout, layout-9 in the run records,
is placed with a trial clock tree, and its global route still overflows. No
detailed route, extraction or sign-off timing has been run. Every layout
figure below is of layout-9 and will change. Its die is 339.8 x 71.8 um, a
core of 335.5 x 67.5 um with a margin of 2.16 um, and the outline is fixed
only at RTL freeze.

Hand-off views
--------------

``make views`` builds the final layout if needed and writes the views below
into ``build/views/``. Each corner is written in a session of its own, so
that the fast model does not take clock-to-output times of the slow one.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``marsala_xbar.gds``
     - the layout, with each SRAM as an empty cell
   * - ``marsala_xbar.lef``
     - the abstract, with the pins and supply straps
   * - ``marsala_xbar.v``
     - the routed netlist
   * - ``marsala_xbar_slow.lib``, ``marsala_xbar_fast.lib``
     - timing models in functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``marsala_xbar_slow.spef``, ``marsala_xbar_fast.spef``
     - parasitics extracted from the routed layout
   * - ``marsala_xbar_func.sdc``, ``marsala_xbar_shift.sdc``
     - the constraints of both modes, as in ``constraints/``

The timing models carry the 5% OCV of the functional SDC. They are written
without the SDC's input driver, because the model would otherwise count the
driver into every arc, the clock's included. The platform has only a typical
Liberty model of ``fakeregfile_64x64``, and both corners use it with a 10%
derate, so every figure of the models that passes through an SRAM is an
estimate. ASAP7 has one set of extraction rules, so both SPEF files hold the
same parasitics.

The abstract blocks every routing layer that the block uses over the whole
die, except the reserved M6 and M7 tracks, which stay open between the wires
on their neighbouring tracks. A layout with opens or shorts stops the
extraction. ``make views VIEWS_ALLOW_FAULTS=1`` keeps its parasitics and
gives early views, as for layout-13, which was routed with open nets. The
platform has no layout for ``fakeregfile_64x64``, so the chip's merge must
supply the macro's layout. ``make check-views`` checks that the ports of the
abstract, the netlist and both models agree, and that every output is faster
in the fast model than in the slow one.

Other views for the neighbours are the pin order (`Pin order`_) and the rule
report, ``build/checks/rules.log`` from ``make check-rules``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - clock
     - period
     - mode
     - requirement
   * - ``clk``
     - 1.0 ns
     - ``func``
     - the chip's core clock, on the west edge
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - asynchronous to ``clk``, on the west edge

``test_mode`` and ``scan_en`` are static in each mode, 0 in ``func`` and 1 in
``shift``. In ``shift`` the clock mux passes ``scan_clk`` to every register.

Every port budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's tree must therefore bring the
neighbours' registers into line with that arrival, which lies one insertion
delay after ``clk`` at the pin. On the trial tree of layout-9 the insertion is
258.1 ps at SS and 148.1 ps at FF with the functional SDC, and the Liberty
model will carry the final figure.

Reset and ready
---------------

``rst_n`` is asynchronous at the pin, active low, and synchronized inside the
block by two flops on ``clk``. It must stay low for at least ``RESET_CYCLES``
(4) cycles of a running ``clk``. Its wire to the first synchronizer stage is
held within one period in the SDC, and no hold check applies to it. In test
mode the synchronizer is bypassed, and the tester drives ``rst_n`` from
``scan_clk``.

``ing_ready`` and ``egr_ready`` fall two ``clk`` edges after the first edge
that finds ``rst_n`` at 0, and rise ten edges after the first one that finds
it at 1 (in test mode, with the synchronizer bypassed, at the edge itself and
after eight edges of ``scan_clk``). They are low for at least twelve cycles. While a ready signal is low the block ignores every input
behind it. The neighbours must act on a low ready within
``NEIGHBOUR_RESPONSE`` (4) cycles.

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
pins, with one register stage in the neighbour before it and the neighbour's
output register after it. A transfer launched before the neighbour acted then
reaches the block's logic at most seven cycles after the fall and meets ready
at 0. The ten cycles of low ready leave three cycles for a longer path in a
neighbour. Beyond them a stale request or credit would be taken as new, and a
stale credit lets the block later send a cell into a full egress buffer (the
design review's case R2-2).

Port budgets
------------

The neighbours must meet these budgets, all counted from the mean clock
arrival at the block's port registers. For an input, the delay is the latest
arrival of new data at the pin, and the minimum the earliest time at which the
data may change. For an output, the delay is what the neighbour needs from
the pin to its next capture edge, so the block's data reach the pin one
period less that delay after the edge. The SDC drives every input with a
``BUFx4_ASAP7_75t_L`` and loads every output with 3 fF.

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
     - 0 ps
   * - ``req_valid``, ``req_port``, ``req_mgmt``
     - north
     - input
     - 500 ps
     - 0 ps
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
     - 0 ps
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
   * - every port in ``shift``
     - all
     - input, output
     - 4,000 ps (40% of the period)
     - 0 ps
   * - ``rst_n`` in ``func``
     - west
     - asynchronous
     - 1,000 ps to the first synchronizer stage
     - no hold check

The output minimum of 0 ps means that no output of the block changes before
the mean clock arrival at its port registers. A neighbour register clocked
later than that must cover the difference with its own hold margin.

Input minimum
~~~~~~~~~~~~~

The block closes hold with an input minimum of 0 ps, below the 50 ps that
the specification's limits permit. A neighbour's own launch at FF takes about
44 ps (a DFFHQNx1 and a BUFx4), but the launch skew and OCV of the ingress
and egress columns against the block's mean arrival are unknown. A neighbour
register clocked 20 ps early would bring its data at 24 ps, so hold closed
against 50 ps could pass at block sign-off and fail on the chip. With 0 ps an
input may change at the mean arrival itself. The price is hold buffering at
the port registers, 8,365 cells on paths from input ports on the trial tree
of layout-9.

Pin order
---------

``make pin-order`` writes ``build/flow/pin_order.csv`` from the final layout
(``6_final.odb``), for both neighbours. The ingress column must match the
north edge and the egress column the south edge, pin for pin in the same
order and at the same x. ``PIN_ORDER_LAYOUT`` names another layout, a DEF
or a database, and ``PIN_ORDER_FILE`` another output. The script stops
without a file if any signal port lacks exactly one placed pin on a die
edge. Its first lines, starting with ``#``, name the script and the layout
that it read and give the die size. The rest has these columns:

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

The north edge holds 4,739 pins, one group of 74 per input above its own
slice, input 0 at the west end, on M5 with M3 where M5 is full. The south edge
holds 274 pins, each output's group over the channel between its SRAMs, and
the west edge 69 pins on M4 (layout-13, whose die was 334.422 um wide, before
the outline was frozen). No copy is committed yet. The one for the
neighbours is to be written from the final layout of the signed-off run.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``, with its pins on the M9
straps of its mesh. The straps are 1.6 um wide, a ``VDD`` and a ``VSS``
strap every 10.752 um. The
power figures take each SRAM as 2.5 mW, 20 mW for the eight, as the
specification's limits state. The logic's power has not been estimated yet.
The workload run of the bench gives its activity.

The block is held to a static drop of 3% per rail, measured from its M9 pins.
The drop of the chip's grid from the bumps to those pins adds to it, because
drops in a hierarchy add. The chip's limit at the cells must therefore be
shared out between the chip's grid and the block. If the chip's limit is also
3%, the block's share must be lowered and the block signed off again at it.
The drop has not been analysed on this block yet.

Reserved tracks
---------------

One track in four on M6 and M7 is kept empty over the whole outline for the
chip's grant and telemetry routes across the slice stack. They are the first
track of each layer's grid and every fourth after it, with a period of
256 nm. M6 runs east and west and M7 north and south. The floorplan puts an
obstruction on each of them, and the block's power vias pass between them.
The chip's routes must use exactly these tracks, and the LEF abstract must
show them as free.

Scan
----

The block has 32 scan chains of at most 600 flip-flops, from ``scan_in[k]``
to ``scan_out[k]``, both on the west edge. Chain k takes the k-th horizontal
strip of flip-flops from the south, and its pins sit beside that strip. The
chains are stitched by location after placement, so their contents and
lengths change with each layout. The flow writes them in shift order to
``scan_chains.txt`` in its results. In layout-9 a chain holds about 342.

Shift needs ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` running.
The SRAMs are neither read nor written while ``scan_en`` is 1. ASAP7 scan
flops have only an inverted output, so a chain may deliver its bits inverted.
The scan shift check (``make scanshift``) finds the length and polarity of
every chain from the stitched netlist, and the test patterns must follow it.

Open
----

- The views were built only from layout-13, whose routing left open nets,
  so their parasitics and timing are early figures, and none is signed off.
- The global route of layout-9 overflows on 43,633 tracks, mostly where
  east-west wiring crosses the SRAM columns, which leave only M6.
- The clock tree is the flow's trial tree. The planned trunk from the west
  pin is not built, and insertion and skew are not settled until the tree is
  timed on extracted wires.
- Hold at FF, the IR drop and the power have not been analysed.
- The SRAM timing rests on a typical-only view, so the read path figures are
  estimates.
- The share of the IR drop limit between the chip and the block must be
  agreed with chip integration.
- The outline is frozen, but the pin order and the scan chains change until
  the final layout.
