Marsala-XBAR plan
=================

Marsala-XBAR is a 64-input, four-output crossbar slice with a 32-cell buffer
behind each output. Ingress spreads 32-byte cells over eight crossbar planes
of 16 slices each, so the switch chip places this block 128 times. The slice
is built flat, as the single level ``marsala_xbar``, on ASAP7 at 1.0 GHz, with
about 50,000 placed standard cells and eight SRAM macros.

Each output owns a scheduler that grants an input only against a free slot in
its buffer, two 64x64 two-port SRAMs that hold the cells, and an egress reader
that drains the buffer over a credit link. Management cells from input 0 reach
the configuration registers and counters, and their replies leave on output 0.
What is seen at the ports and registers is specified in the interface
specification (Marsala-XBAR interface). This plan says how it is built.

How a cell moves
----------------

A request names one of the four outputs. It is registered at the north edge,
registered again at the scheduling unit, and arbitrated there in one cycle.
The grant reserves a slot in the output's buffer and a four-cycle window on
the input's data link. The input slice knows the window from the grant it
forwarded, so it sends each beat, its framing result and a one-hot window
select down to its mux group. The mux groups of one output form a chain that
carries the beat to the output unit, whose write stage puts it into the SRAM
at the slot's address. The egress reader then sends the cell, one cell for
each egress credit.

The table follows one request for output ``o`` on input ``i`` through an empty
slice. The request is on the pins in cycle t and its grant in cycle g = t+4,
so the latencies are those of the interface specification: ``GRANT_LATENCY``
4, ``GRANT_LAG`` 2 and ``CREDIT_LAG`` 8, and the cell leaves from g+10.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - cycle
     - place
     - event
   * - t
     - north pins
     - ``req_valid[i]`` with ``req_port`` naming ``o`` (or ``req_mgmt``)
   * - t+1
     - input slice
     - Request register. A request is kept only while ``ing_ready`` is 1.
   * - t+2
     - scheduling unit
     - Input register. Counter update, round robin, claims, conflict
       resolution, slot check and pointer update all happen in this cycle.
   * - t+3
     - scheduling unit
     - Grant register. The grant goes to the slices and the write schedule
       to the output unit, which takes a slot from its free list.
   * - g = t+4
     - north pins
     - ``gnt_valid[i]`` and ``gnt_port`` (or ``gnt_mgmt``) from the slice's
       output register
   * - g+2 to g+5
     - north pins
     - the four beats of the cell
   * - g+3 to g+6
     - input slice, mux groups
     - Beat register, framing check and window select. The AND-OR runs down
       the chain in the same cycle.
   * - g+4 to g+7
     - output unit
     - Write register. The SRAM is written at the end of each cycle.
   * - g+7
     - output unit
     - The fourth beat is written. The slot joins the cell order, or the cell
       is dropped and its slot freed.
   * - g+8
     - north pins, output unit
     - ``ing_credit[i]`` pulses. The first read address is presented if the
       output is idle and holds an egress credit.
   * - g+9
     - output unit
     - Read data arrives about 240 ps after the edge (an estimate, see Timing
       budget), and the egress register loads at the end of the cycle.
   * - g+10 to g+13
     - south pins
     - the cell's four beats on ``egr_data[o]``

The credit pulse comes from the slice's own count of its windows, not from the
output unit, so it is the same for a delivered cell, a dropped cell and a
management command. The management unit takes its commands straight from
input slice 0's beat register and captures them in g+4 to g+7, the same
cycles as a write register.

A slot is held from the grant decision until the scheduling unit sees it
returned after the fourth beat has been read, about 15 cycles when the egress
has credits. At one cell every four cycles, four slots keep an output at its
full rate, and the other 28 absorb gaps in the egress credits and bursts of
grants. Slots 0 to 15 live in the first SRAM of the pair and 16 to 31 in the
second, four words to a slot.

Units
-----

Every unit is one module in one file. The scheduling unit is the hardest, since
it holds the only one-cycle loop that spans the whole slice.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - copies
     - contents
   * - ``xbar_sched``
     - 1
     - 64 x 4 request counters of ``OUTSTANDING``, busy state per input,
       four-cycle opening per output, four round-robin arbiters, the
       management target, claims and their age order, the rotating conflict
       priority, slot counts per output and the reply slot, grant register
       and write schedule
   * - ``xbar_ingress_slice``
     - 64
     - port registers for data, framing and request, grant and credit output
       registers, window state and credit count, framing check, one window
       select per target, stray beat detection
   * - ``xbar_mux_group``
     - 8
     - the AND-OR of eight slices' beats and error bits for each output,
       merged with the partial result of the neighbouring group (no state)
   * - ``xbar_output_unit``
     - 4
     - write schedule and write register, free list and cell order in flops,
       two SRAMs, egress reader and port registers, egress credit register
       and counter on the free clock, one clock gate. Output 0 also writes
       the management replies.
   * - ``xbar_mgmt``
     - 1
     - command capture and decode, ``CONTROL``, ``SCRATCH``, ``ERROR_FLAGS``,
       the counters, reply beats
   * - ``xbar_sram_64x64``
     - 8
     - wrapper around ``fakeregfile_64x64`` that blocks both ports while
       ``scan_en`` is 1 and ties the write mask high
   * - ``xbar_clock_gate``
     - 4
     - wrapper around the integrated clock gate
   * - ``xbar_clock_mux``
     - 1
     - passes ``scan_clk`` to the whole tree in test mode
   * - ``xbar_reset_sync``
     - 1
     - two-flop reset synchronizer, bypassed in test mode
   * - ``marsala_xbar``
     - 1
     - top level with the ready counter and the ready registers

Every functional register resets synchronously, because the ASAP7 scan flops
have no asynchronous reset. Each unit registers its reset once and resets
from that copy, so all units leave reset in the same cycle. Data registers
(beats, SRAM write data, egress data) have no reset.

Scheduling
----------

Each output and the management unit, the five targets, pick at most one input
per cycle. The rules below are those of the interface specification, section
Arbitration, with the reason for each.

Round robin and busy inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output serves its requests in round-robin order. It may grant only in its
four-cycle opening, when it has given no grant, data or reply, in the last
three cycles, because its write stage takes one beat per cycle and two
windows must never overlap at the SRAM. An input granted in the last three
cycles is busy, for the same reason on the input's data link. An output
grants only while it has a free slot, and the slot is counted at the grant,
so the buffer can never overflow.

Claims
~~~~~~

When an output's round-robin choice is busy, or is claimed by another
target, the output places a claim on that input and reserves a slot for it.
The pointer then moves past the claimed input, and the output may still grant
the next free, unclaimed requester in the same cycle if it has a second free
slot. An input with claims is granted only by its claiming targets, oldest
claim first. An output holds one claim at a time, and serves it as soon as the
input is free and its claim is the oldest, ahead of any new choice. While it
waits, it may grant other free inputs with its other free slots, without
moving its pointer. A full output places no claim.

Claims exist because of the failing case DR-4 in the design review table.
Output 0 has requests from inputs 1 and 2, output 1 from input 1 only, and
the two outputs fall four cycles apart. Output 1 grants input 1 every four
cycles, and output 0 finds input 1 busy at each of its own turns, so it never
serves input 1.

The slot is reserved when the claim is placed, not when it is served, because
of case R2-1. An output that had claimed an input and then given its last
slot to another input could no longer serve its claim, and the claim shut the
input out of every other target, the management unit included. With the slot
held, a claim can always be served once the input is free.

A claim is also placed when the choice is passed over because another target
has claimed it, because of case R2-3. With only the busy rule, two outputs B
and C can claim input i in turn, and a third output A, which finds i claimed
rather than busy, passes over it forever. This needs three outputs, so the
pipeline model has three.

Conflicts
~~~~~~~~~

Two targets can pick the same free input in the same cycle. A claim service
never meets another grant, since only the oldest claim on an input can be
served and new grants go only to unclaimed inputs. When new
grants meet, the first target at or after a rotating priority over the five
targets wins, and the losers do nothing in that cycle (no claim, no pointer
move, no slot spent) and try again in the next. The priority moves past the
winner only when a conflict is decided. A priority that rotated every cycle
would have the grants' own four-cycle period and would favour one output.

Replies and output disable
~~~~~~~~~~~~~~~~~~~~~~~~~~

A waiting management reply takes output 0's next opening ahead of any data,
and output 0 does nothing else in that cycle. One of output 0's 32 slots is
kept for replies, and replies ignore the output enable. Without both, a
command that disables output 0, or one that arrives while output 0 is full,
could never be answered, and the command that would re-enable it could never
get in (DR-3).

Clearing ``CONTROL.OUTPUT_ENABLE[o]`` stops new data grants for output ``o``
at the scheduling unit and nothing else. Granted cells are written, stored
cells drain and egress credits are kept, so no slot or credit is lost (DR-2).
A disabled output places no claim, and its claim is dropped and its slot
returned (R2-1).

Request counters
~~~~~~~~~~~~~~~~

Each input and output pair has a counter of requests not yet granted, from 0
to ``OUTSTANDING``. A request that finds its counter at ``OUTSTANDING`` is
dropped and flagged, unless a grant for the same pair is decided in the same
cycle, which is counted first. The management target has a single pending bit
and room for one command.

Management unit
---------------

Input 0 asks for the management unit with ``req_mgmt``, and the scheduling
unit treats it as a fifth target that only input 0 can request. It is granted
only while it holds no command, and its grant takes part in the busy check,
the claims and the conflict resolution like the four outputs, so nothing ever
competes with a grant window on input 0's data link. The command's beats go
from slice 0's beat register straight to the unit.

A command with a framing error is dropped and counted in ``MGMT_DROPS``. Any
other command is executed in the cycle after its fourth beat, and the unit
then asks the scheduling unit for a reply window on output 0. Output unit 0
takes the reply beats from the management unit during that window. Once the
last beat is written, the unit is free and the scheduling unit may grant the
next command. The counters take one-cycle events from the output units, the
scheduling unit and the slices. The command, reply and register formats are
in the interface specification, section Management.

The management credit on ``ing_credit[0]`` follows the same ``CREDIT_LAG``
as a data credit. Grants on one input are at least four cycles apart, so a
management credit and a data credit never fall in the same cycle.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - every register in mode ``func``
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns, asynchronous to ``clk``
     - every register but the reset synchronizer's in mode ``shift``

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - ``func``
     - 0
     - 0
     - ``clk`` drives the tree, the reset synchronizer is in use and
       ``scan_out`` is low
   * - ``shift``
     - 1
     - 1
     - ``xbar_clock_mux`` passes ``scan_clk`` to the whole tree, the
       synchronizer is bypassed and the SRAMs are blocked

Reset and ready
~~~~~~~~~~~~~~~

``rst_n`` is synchronized by two flops on ``clk``, and each unit registers
the result once more. A reset of ``RESET_CYCLES`` (4) cycles gives every
register at least two reset edges. ``ing_ready`` and ``egr_ready`` are
registers in the top level. They fall at the first internal reset edge, and a
counter holds them low for ``READY_DELAY`` (8) cycles after internal reset
ends. Each input slice and each output unit discards every input behind a
ready signal while it is low: requests, management requests and beats behind
``ing_ready``, egress credits behind ``egr_ready``.

``READY_DELAY`` covers the neighbours' reaction, and the case that set it is
R2-2. With ready rising as reset ended, an egress that launched a credit just
before it saw ``egr_ready`` fall had that credit captured as the slice left
reset. It then advertised all its credits again, so the slice held one more
than the egress had room for and later sent a cell into a full buffer. The
table counts from the cycle in which ready falls on the pins, for a reset of
the shortest length.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - cycle
     - slice
     - neighbour
   * - 0
     - first internal reset edge, ``ing_ready`` and ``egr_ready`` at 0
     - may still send
   * - 1
     - second reset edge, internal reset may end after it
     - may still send
   * - 2 to 9
     - the ``READY_DELAY`` cycles, ready still 0, inputs discarded
     - acts within ``NEIGHBOUR_RESPONSE`` (4) cycles
   * - 10
     - earliest cycle with ready at 1, a transfer in it is accepted
     - may send again

A transfer that a neighbour sent before it acted reaches the slice's input
registers at most ``NEIGHBOUR_RESPONSE`` plus two register stages on each
side after the fall, eight cycles. Ready stays low for at least the two reset
edges and the ``READY_DELAY`` cycles, ten cycles, so such a transfer is
discarded with two cycles to spare. What a reset of the slice alone does to
traffic in flight is stated in the interface specification, section Reset and
ready.

Output clock gate
~~~~~~~~~~~~~~~~~

Each output unit has one clock gate. Its enable is forced on during reset,
opens one cycle ahead of a granted write (the write schedule gives five
cycles of notice), and stays on while a write, a stored cell or an egress cell
is in progress, until the cycle after the last egress beat has cleared the
port registers. The ``egr_credit`` register and the egress credit counter run
on the free clock, so credits that arrive while the output is idle are kept.
The output enable bit does not drive the gate, and its test enable is
``scan_en``.

These rules come from DR-1. After reset every buffer is empty and every gate
off, so an egress that advertised its credits then would have lost them all,
and output 1 would have stored 32 cells and never sent one. Gated flops would
also have missed the synchronous reset, and a gate that closed with the last
egress beat would have left ``egr_valid`` at 1.

Test and scan
~~~~~~~~~~~~~

Every flip-flop is on a scan chain except the two of the reset synchronizer.
There are 32 chains of at most 600 flip-flops each, from ``scan_in[k]`` to
``scan_out[k]``, stitched by location after the first global placement. No
chain ends on a synchronizer stage, and ``scan_en`` is buffered as a tree. We
expect about 10,500 flip-flops (about 6,400 in the input slices, 1,700 in the
scheduling unit, 1,800 in the output units and 600 in the management unit),
so a chain holds about 330 on average, well under the limit.

The SRAM wrapper blocks reads and writes while ``scan_en`` is 1, so shifting
never disturbs the buffers. The platform's simulation model of
``fakeregfile_64x64`` has single-port pins and ORs each write into the old
word, so the project has its own two-port model, written from the Liberty
pin list, in which a write replaces the word (DR-5).

Floorplan
---------

The outline is about 5:1, wide east to west, with a neighbour on each long
side. The ingress column is on the north edge and the egress column on the
south, and clocks, reset and scan enter on the west edge. The core is near
330 x 66 um (the derivation is in Sizes and margins below), and it is fixed
at RTL freeze from the measured cell area.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - band
     - height
     - contents
   * - north
     - about 16 um
     - the 64 input slices, input 0 at the west end, each about 5 um wide
       under its own pins
   * - middle
     - about 20 um
     - the eight mux groups and the four output chains running east and
       west, the management unit at the west end
   * - south
     - about 30 um
     - the four output units with their SRAM pairs flush with the south core
       edge, and the scheduling unit between the pairs of outputs 1 and 2,
       reaching up into the middle band

Output ``o`` is centred at x = (2o+1)W/8, on the boundary between mux groups
2o and 2o+1. Each SRAM stands upright (8.36 x 28 um, pins on one long edge on
M4). The west SRAM of a pair is mirrored, so both pin edges face a channel of
12 um that holds the write stage and the egress reader. A pair is 28.7 um
wide. Each output collects its west half through a chain running east and its
east half through a chain running west, and ORs the two at its centre.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 26 26

   * - output
     - centre (W = 330 um)
     - SRAM pair
     - chain running east
     - chain running west
   * - 0
     - 41.3 um
     - 26.9 to 55.6 um
     - group 0
     - groups 7 to 1
   * - 1
     - 123.8 um
     - 109.4 to 138.1 um
     - groups 0 to 2
     - groups 7 to 3
   * - 2
     - 206.3 um
     - 191.9 to 220.6 um
     - groups 0 to 4
     - groups 7 to 5
   * - 3
     - 288.8 um
     - 274.4 to 303.1 um
     - groups 0 to 6
     - group 7

The scheduling unit sits in the 54 um gap between the pairs of outputs 1 and
2, at the middle of the row, so its requests and grants travel at most about
165 um east or west. Placed in the middle band next to the chains, it would
spread over 160 to 250 um and add 100 to 200 ps of wire to its one-cycle
loop (DR-7).

No row between a macro and the core edge is shorter than 14 um, because
shorter rows beside a macro get no well taps from the tap insertion. The rows
in the 12 um channels are shorter than that, so the floorplan script gives
each of them a tap of its own. Each SRAM pin needs room for about five hold
buffers, which the channel provides.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - edge
     - pins
     - layers
     - order
   * - north
     - 4,739
     - M5, with M3 where M5 is full
     - One group of 74 per input, above its own slice, input 0 at the west
       end. ``req_mgmt`` and ``gnt_mgmt`` join input 0's group and
       ``ing_ready`` sits at the middle.
   * - south
     - 274
     - M5, with M3 where M5 is full
     - Each output's 68 pins over its channel, ``egr_mgmt`` with output 0,
       ``egr_ready`` at the middle
   * - west
     - 69
     - M4
     - Clocks, reset, ``test_mode`` and ``scan_en`` at the middle, each
       chain's ``scan_in`` and ``scan_out`` beside its part of the block

The pin order is written out for both neighbours.

Layers, rules and power
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - layer
     - direction
     - pitch
     - use
   * - M1
     - vertical
     - 36 nm
     - cell pins and local wiring
   * - M2
     - horizontal
     - 36 nm
     - rails and local wiring
   * - M3
     - vertical
     - 36 nm
     - signals, north and south pins where M5 is full
   * - M4
     - horizontal
     - 48 nm
     - signals, SRAM pins, west pins
   * - M5
     - vertical
     - 48 nm
     - signals, north and south pins, power straps over the SRAMs
   * - M6
     - horizontal
     - 64 nm
     - signals, clock trunk, one track in four reserved
   * - M7
     - vertical
     - 64 nm
     - signals, clock tree, one track in four reserved
   * - M8, M9
     - horizontal, vertical
     - 80 nm
     - power mesh, block power pins on M9

Three manufacturability rules are set by script from the installed kit and
only tighten it. Clock nets above the last buffer level route on M6 and M7
only. Cells with five or more signal pins (scan flops, AO22, AOI22, NAND4 and
others) get one site of padding on each side. One track in four on M6 and M7
is blocked over the whole outline for the chip's grant and telemetry routes
across the slice stack. A script reports each rule, and the result must be
zero exceptions.

Power is a mesh of M8 and M9 straps over the M1 and M2 rails, joined by
stacked vias placed clear of the reserved tracks. M5 straps over each SRAM
join its M4 power pins to the mesh. The static drop must stay within 3% per
rail, with each SRAM taken as 2.5 mW (20 mW for the eight). The slice is flat,
so the whole 3% is its own, measured from its M9 pins.

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty, and
hold there and at FF with 8 ps. Port budgets count from the mean clock
arrival at the port registers (``at_mean_arrival`` in the SDC).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - path
     - budget at SS
   * - ``ing_data``, ``ing_valid``, ``ing_sop``, ``ing_eop`` to slice
       register
     - 1000 - 400 - 30 = 570 ps, so the register sits within a few microns
       of its pin
   * - ``req_*`` to slice register
     - 1000 - 500 - 30 = 470 ps
   * - ``egr_credit`` to credit register
     - 1000 - 450 - 30 = 520 ps
   * - register to ``gnt_*``, ``ing_credit``, ``ing_ready``
     - 1000 - 500 - 30 = 470 ps
   * - register to ``egr_*``
     - 1000 - 400 - 30 = 570 ps
   * - slice request register to scheduling unit input register, and grant
       register back to the slices
     - one cycle each, up to about 165 um east or west and 40 um south
   * - scheduling unit input register to grant register
     - one cycle for counter update, 64-way round robin, claims, conflict
       resolution, slot check and pointer update, about 23 gate levels
   * - slice beat register through a chain to the write register
     - one cycle, up to 290 um east or west and 40 um south, about eight
       gates
   * - SRAM read to egress register
     - 218 ps access from the typical-only view plus 10% derate, 240 ps
       (an estimate)
   * - clock
     - insertion at most 350 ps, skew at most 80 ps

If placed timing misses on the chains, every chain gets a register at the
centre of the row and the near side gets a matching one, so that every input
keeps the same latency. The interface latencies do not change, because
``CREDIT_LAG`` comes from the slice's own window count and the egress latency
is a lower bound.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge. The root drives an M6 trunk
to the centre of the block, which feeds a balanced M6 and M7 tree to 16 taps,
one over each group of four input slices and their part of the middle and
south bands. The leaf trees are at most two levels below a tap. Each SRAM
clock pin is 25 fF, as much as about 50 flip-flops, so each SRAM gets its own
driver, balanced with the register tree after the tree is built.

Every sink is about 320 um of wire from the pin, so the 350 ps insertion has
little margin (DR-8). The tree is estimated with the M6 and M7 wire values,
not the platform's default clock wire, which would give about 250 ps for the
wire alone.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - estimate at SS
   * - 320 um of trunk and tree on M6 and M7 with large buffers
     - 180 to 205 ps
   * - leaf levels below a tap
     - 105 to 130 ps
   * - scan clock select
     - about 40 ps
   * - total, against 350 ps
     - 325 to 375 ps

A trial tree on the first placed netlist measures insertion and skew before
the outline is frozen.

Sizes and margins
-----------------

Outline
~~~~~~~

The first estimate is 50,000 cells at about 0.16 um2 each with padding, plus
eight SRAMs of 8.36 x 28 = 234 um2, at 46% utilization.

=========================================  ==================
cells, 50,000 x 0.16 um2                   8,000 um2
SRAMs, 8 x 234 um2                         1,873 um2
total placed area                          9,873 um2
core at 46%, 9,873 / 0.46                  21,460 um2
height at 5:1, sqrt(21,460 / 5)            65.5 um
width, 5 x 65.5                            327.6 um
=========================================  ==================

This gives a core near 330 x 66 um, which the three bands (16 + 20 + 30 um)
fill. The south band is set by the 28 um SRAMs. The outline script computes
the same figure from the synthesized netlist, counting every flip-flop as its
scan twin and adding the padding of every cell that gets it.

Routing across a vertical cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain crosses any vertical cut at most once for each output, so at most
4 x 65 = 260 chain bits run east and west at any point. Near the centre, the
requests (about 100 bits) and grants (about 90 bits) of the inputs on one
side join them, about 450 bits in all. The 66 um height holds 1,375 M4 tracks
and 1,031 M6 tracks, of which 773 are left after the reservation of one in
four, so the cut has 2,148 tracks and the crossing takes about 21% of them.
Held to the 20 um middle band (417 M4 and 234 M6 tracks), the chains alone
would take 40%.

Wires from a slice
~~~~~~~~~~~~~~~~~~

Each slice sends about 78 wires south: its 64-bit beat, the error bit, four
window selects, three request bits, three grant bits back, and a few control
lines. The 5 um strip above it has 138 M3 tracks, 104 M5 tracks and 58
unreserved M7 tracks, about 300 in all, so the crossing takes about a quarter
of them. With the AND gating inside the slices instead, 268 gated bits and 7
control lines would cross and take 91% (DR-6), which is why the AND-OR is
done in the mux groups.

Input hold
~~~~~~~~~~

The SDC sets the minimum input delay of every port to 0 ps. The neighbour's
own launch at FF is about 44 ps (a DFFHQNx1 at 28 ps and a BUFx4 at 16 ps),
but nothing is known of the ingress and egress columns' launch skew and OCV
against this block's mean arrival. A neighbour register clocked 20 ps early
would already bring its data at 24 ps, and a path closed against 50 ps would
fail hold on the chip while passing at block sign-off (R2-5).

With 0 ps, hold at a port register needs that register's offset from the
mean arrival, its hold time and the 8 ps uncertainty. We allow up to two hold
buffers (HB1xp67, 0.058 um2) on each of the 4,481 north input bits, about
520 um2, and count them in the north band. The band is 330 x 16 = 5,280 um2.
Its 4,738 port registers take about 1,870 um2 as padded scan flops, the rest
of the slices about 900 um2, and the hold buffers bring it to about 62%,
against 46% for the whole outline. The band is therefore the first place to
look in the placement density map, and its edge with the middle band may move
by a few microns at the first placement.

Ingress credits
~~~~~~~~~~~~~~~

The slice returns exactly one ``ing_credit`` pulse for every granted window,
``CREDIT_LAG`` cycles after the grant, whether the cell was delivered,
dropped for its framing or taken by the management unit. The ingress spends
one credit per window, whatever it sends. Returning no credit for a dropped
cell would remove one credit from the input for good at each framing error,
until the input could send nothing (R2-4). Grants on one input are at least
four cycles apart, so an ingress never has more than three windows waiting
for their credit.

Outstanding requests
~~~~~~~~~~~~~~~~~~~~

``OUTSTANDING``, the requests tracked per input and output, is planned at 8
and may be set between 4 and 12 after the first synthesis, to bring the cell
count nearest the planned 50,000. It only changes the 256 request counters
between three bits (4 to 7) and four bits (8 to 12), and that step of 256
flip-flops with their adders and compares is about 1% of the cells. If the
count is still far from 50,000, the planned size is corrected, and the design
is neither padded nor cut. The ingress obeys the same limit, so the value is
frozen with the interface.

Planned and measured
~~~~~~~~~~~~~~~~~~~~

The figures below are entered as the runs that measure them are made.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - planned
     - measured
   * - placed standard cells
     - about 50,000
     - first synthesis not run yet
   * - ``OUTSTANDING``
     - 8 (4 to 12)
     - set after the first synthesis
   * - core outline
     - near 330 x 66 um
     - frozen at RTL freeze
   * - clock insertion
     - at most 350 ps (estimate 325 to 375 ps)
     - trial tree not built yet
   * - clock skew
     - at most 80 ps
     - trial tree not built yet

Verification
------------

The interface specification and a reference model in SystemVerilog come
before the RTL. The self-checking testbench is written from the
specification by someone other than the RTL's author, and uses the reference
model as its scoreboard. Its runs are short enough to run together in CI.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``test=workload``
     - Uniform load on every input and output. It prints ``FIGURE
       sustained_pct``, the lowest of the four outputs' delivered cells per
       four cycles over the measured window in percent, which must reach 94.
       It reuses every slot and gives the activity for power.
   * - ``test=hotspot``
     - many inputs on one output
   * - ``test=backpressure``
     - egress credits withheld and given in bursts, and credits advertised
       while the slice is idle after reset
   * - ``test=registers``
     - read and write of every register, replies in order with data, output
       0 disabled and re-enabled by management
   * - ``test=errors``
     - every protocol error of ``ERROR_FLAGS``, framing errors on data and
       commands with their credits
   * - ``test=disable``
     - disable and enable of each output in traffic, with every slot free and
       every credit returned at the end
   * - ``test=reset``
     - the reset at its minimum length in mid-traffic from a random start,
       neighbours that take the full ``NEIGHBOUR_RESPONSE``, and an access
       in the first cycle with ready at 1
   * - ``test=fairness``
     - the starvation patterns of DR-4 and R2-3, with an assertion on the
       600-cycle bound

The request, grant, slot and credit protocol is model-checked in Murphi
before the scheduling unit's RTL is written. ``make model`` runs both models
outside CI. Each counterexample becomes a bench test. Their results, run times
and what each leaves out are entered in the last column when they have run.

.. list-table::
   :header-rows: 1
   :widths: 24 24 32 20

   * - model
     - size
     - checks
     - result
   * - ``model/protocol.m``
     - two inputs, two outputs, two slots, ``OUTSTANDING`` of one or two
     - A message that a state does not expect is an error. The model checks
       slot ownership, data and order per input and output, credit
       conservation on the three links and deadlock.
     - not run yet
   * - ``model/sched_pipeline.m``
     - three outputs and two inputs, cycle by cycle
     - The model holds the scheduling unit's tables, busy check, claims with
       slot reservation, conflicts, reply priority and disable, and checks
       the bounded wait.
     - not run yet

The sign-off command checks the bench on RTL and netlists, equivalence,
timing in both modes, the layout and the power grid. The project's own
scripts cover the targets it does not measure, and each is seen to fail once
on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - checks
   * - scan shift simulation
     - a pattern shifted through every chain of the stitched netlist
   * - four-state simulation
     - no control output is unknown after reset
   * - rule report
     - the three manufacturability rules, with zero exceptions
   * - SLVT share
     - at most 32% of cells are SLVT, which is used only where a path needs
       it
   * - insertion and skew
     - at most 350 ps and 80 ps at every corner
   * - chain lengths
     - 32 chains of at most 600 flip-flops, the reset synchronizer off them
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design (in CI)
