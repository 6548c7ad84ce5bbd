Marsala-XBAR plan
=================

Marsala-XBAR is a 64-input, four-output crossbar slice with a 32-cell buffer
behind each output. Ingress spreads 32-byte cells over eight crossbar planes
of 16 slices each, so the switch chip places this block 128 times. The slice
is built flat, as the single level ``marsala_xbar``, on ASAP7 at 1.0 GHz,
with eight SRAM macros. The plan started from about 50,000 placed standard
cells. The first real netlist places at about 56,000 before the clock tree
and about 68,000 after it, and the section Sizes and margins says why.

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
carries the beat to the output unit. Each chain is cut at the centre of the
row by a register, and the output unit's write stage puts the beat into the
SRAM at the slot's address. The egress reader then sends the cell, one cell
for each egress credit.

The table follows one request for output ``o`` on input ``i`` through an empty
slice. The request is on the pins in cycle t and its grant in cycle g = t+4,
so the latencies are those of the interface specification: ``GRANT_LATENCY``
4, ``GRANT_LAG`` 2 and ``CREDIT_LAG`` 8, and the cell leaves from g+11.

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
       to the output unit.
   * - g = t+4
     - north pins
     - ``gnt_valid[i]`` and ``gnt_port`` (or ``gnt_mgmt``) from the slice's
       output register
   * - g+2 to g+5
     - north pins
     - the four beats of the cell
   * - g+3 to g+6
     - input slice, mux groups
     - Beat register, framing check and window select. The AND-OR runs along
       the chain in the same cycle, to the output unit on the near part of
       the row and to the centre of the row on the far part.
   * - g+4 to g+7
     - mux group 3 or 4, output unit
     - Chain registers. The far part is held in ``far_partial_q`` next to
       the centre and the near part in ``near_partial_q`` at the output
       unit. The management unit captures a command's beats in these cycles.
   * - g+5 to g+8
     - output unit
     - Write register, the OR of both parts. The SRAM is written at the end
       of each cycle.
   * - g+8
     - output unit, north pins
     - The fourth beat is written. The slot joins the cell order, or the cell
       is dropped and its slot freed. ``ing_credit[i]`` pulses.
   * - g+9
     - output unit
     - The first read address is presented if the output is idle and holds
       an egress credit.
   * - g+10
     - output unit
     - Read data arrives about 240 ps after the edge (an estimate, see Timing
       budget), and the egress register loads at the end of the cycle.
   * - g+11 to g+14
     - south pins
     - the cell's four beats on ``egr_data[o]``

The credit pulse comes from the slice's own count of its windows, not from the
output unit, so it is the same for a delivered cell, a dropped cell and a
management command, and the chain registers did not move it. The management
unit takes its commands straight from input slice 0's beat register.

A slot is taken from the free list in g+3, one cycle before the first beat
reaches the near part register. It is held from the grant decision in t+2
until the scheduling unit sees it returned, in the cycle after the fourth beat
has been read. With egress credits at hand that is 16 cycles, from g-2 to
g+13, and the slot can be granted again in g+14. At one cell every four
cycles, four slots keep an output at its full rate, and the other 28 absorb
gaps in the egress credits and bursts of grants. Slots 0 to 15 live in
``u_sram_low`` and 16 to 31 in ``u_sram_high``, four words to a slot.

The egress reader starts a cell when the cell order holds one and the output
holds an egress credit. A cell whose fourth beat is written while the order is
empty goes straight to the reader, so it leaves 11 cycles after its grant.
The credit count is decremented when a cell starts. A credit that arrives in
the same cycle is added after that cell's credit is spent, so it is dropped
only when the count would still exceed ``EGRESS_CREDITS_MAX`` (63).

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
       merged with the partial result of the neighbouring group. Groups 3
       and 4 also hold the far part registers of two outputs each.
   * - ``xbar_output_unit``
     - 4
     - write schedule, near part register and write register, free list and
       cell order in flops, two SRAMs, egress reader and port registers,
       egress credit register and counter on the free clock, one clock gate.
       Output 0 also writes the management replies.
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
     - top level with the chain wiring, the ready counter and the ready
       registers

Every functional register resets synchronously, because the ASAP7 scan flops
have no asynchronous reset. Each unit registers its reset once and resets
from that copy, so all units leave reset in the same cycle. Data registers
(beats, chain registers, SRAM write data, egress data) have no reset.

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

Claims placed in the same cycle on one input are ordered by target, the
lower-numbered one being the older. Ages are kept only between claims on the
same input. An output that holds a claim and finds its round-robin choice
free grants it and moves its pointer. A choice that the output has claimed
itself counts as blocked, so the output may then grant only the first free
requester after it.

Conflicts
~~~~~~~~~

Two targets can pick the same free input in the same cycle. A claim service
never meets another grant, since only the oldest claim on an input can be
served and new grants go only to unclaimed inputs. When new
grants meet, the first target at or after a rotating priority over the five
targets wins, and the losers do nothing in that cycle (no claim, no pointer
move, no slot spent) and try again in the next. The priority moves past the
winner only when a conflict is decided. When two conflicts are decided in
one cycle, it moves past the winner nearest at or after it, which is the
first target in any conflict. A priority that rotated every cycle would have
the grants' own four-cycle period and would favour one output.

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
cycle, which is counted first. A request on the pins in cycle t reaches its
counter in t+2, and a grant decided there is on the pins in t+4, so the
interface specification states the rule with the pair's grants up to
``GRANT_LATENCY`` cycles after the request. The management target has a single
pending bit and room for one command.

What the models confirmed
~~~~~~~~~~~~~~~~~~~~~~~~~

The two Murphi models (Verification, below) were written from these rules
before the scheduling unit's RTL. Both found no error at their sizes, which
confirms the following rules there.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - rule
     - model
     - check
   * - A slot is reserved when a claim is placed, and a disable drops the
       claim and returns its slot (R2-1).
     - scheduling pipeline, with output 1 changing its enable and returning
       its slots at any time
     - slots, claims and credits add up on every output
   * - A claim is also placed on a choice that another target has claimed
       (R2-3), and claims are served oldest first.
     - scheduling pipeline, three outputs
     - the wait of the watched request stays within its bound
   * - No input and no output is granted twice in four cycles, and no output
       grants beyond its slots. A claim stands only on a pending request.
     - scheduling pipeline
     - invariants
   * - One ``ing_credit`` for every granted window, also for a dropped cell
       (R2-4).
     - messages
     - ingress windows match the windows in the slice and the credits in
       flight
   * - Replies ignore the output enable and have a slot of their own, so a
       disable and a re-enable of an output by two commands always complete
       (DR-3).
     - messages
     - no deadlock, reply slot credit conserved
   * - Each slot has one owner, and the cells of one input leave each output
       in grant order with their own data.
     - messages
     - slot ownership, data and order

At its size the pipeline model bounds the wait of input 1 at output 0 at 38
cycles. With a bound of 37 it gives a trace of 48 cycles, in which outputs 1
and 2 take input 1 in turn, each through a claim placed while the other
served it, while output 0 holds a claim on input 0 and its pointer comes
back to input 0 first. The wait is long but bounded, so no rule changed.
Watched at the other outputs, the longest wait is 44 cycles at output 1, the
output that fills and is disabled, and 41 at output 2. With the claims taken
out, the same model finds the starvation of DR-4. The bound of 600 cycles
that the interface specification states for the full slice is asserted by
the bench, not derived from the model.

Management unit
---------------

Input 0 asks for the management unit with ``req_mgmt``, and the scheduling
unit treats it as a fifth target that only input 0 can request. It is granted
only while it holds no command, and its grant takes part in the busy check,
the claims and the conflict resolution like the four outputs, so nothing ever
competes with a grant window on input 0's data link. The command's beats go
from slice 0's beat register straight to the unit.

The ingress may send the next ``req_mgmt`` from the cycle in which
``gnt_mgmt`` of the previous one is on the pins. One sent earlier is dropped
and sets ``ERROR_FLAGS.MGMT_REQUEST``.
A request that arrives while the unit still holds the previous command is
kept, and granted once the unit is free.

A command with a framing error is dropped and counted in ``MGMT_DROPS``. Any
other command is executed in the cycle after its fourth beat, and the unit
then asks the scheduling unit for a reply window on output 0. Output unit 0
takes the reply beats from the management unit during that window. Once the
last beat is written, the unit is free and the scheduling unit may grant the
next command. The counters take one-cycle events from the output units, the
scheduling unit and the slices. The command, reply and register formats are
in the interface specification, section Management.

The unit decodes only the opcode, tag and address of beat 0 and the write
data of beat 1. Every other bit of a command is ignored. When a command has
several faults, its status reports an unknown opcode first, then an unknown
address, then a write to a read-only register.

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
       ``scan_out`` has no meaning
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
ends. On the pins, ready is 0 from the second ``clk`` edge after the first one
that finds ``rst_n`` at 0, and 1 from the tenth edge after the first one that
finds it at 1. In test mode the synchronizer's two edges drop out, so ready
falls and rises two cycles earlier there. Each input slice and each output unit discards every input behind a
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

A transfer that a neighbour launched before it acted reaches the slice's
logic at most seven cycles after the fall: one register stage in the
neighbour, the ``NEIGHBOUR_RESPONSE`` cycles, its output register and the
slice's input register. Ready stays low for at least the two reset edges and
the ``READY_DELAY`` cycles, ten cycles, so such a transfer is discarded with
three cycles to spare. What a reset of the slice alone does to traffic in
flight is stated in the interface specification, section Reset and ready.

Output clock gate
~~~~~~~~~~~~~~~~~

Each output unit has one clock gate. Its enable is forced on during reset and
rises with the write schedule, which reaches the unit in g-1, five cycles
before the first beat is in the near part register. It stays on while a
write, a stored cell or an egress cell is in progress, until the cycle after
the last egress beat has cleared the port registers. The ``egr_credit``
register, the egress credit counter and the register that takes the write
schedule run on the free clock, so credits that arrive while the output is
idle are kept. The output enable bit does not drive the gate, and its test
enable is ``scan_en``.

Every term of the enable comes from a register of the unit itself. The gates
sit near the root of their branches, and on the trial trees their clock pins
see the edge about 160 ps before the registers that drive the enable, which
takes about 140 ps from any path into the enable (Trial clock tree on the
placed netlist, in the run records).

These rules come from DR-1. After reset every buffer is empty and every gate
off, so an egress that advertised its credits then would have lost them all,
and output 1 would have stored 32 cells and never sent one. Gated flops would
also have missed the synchronous reset, and a gate that closed with the last
egress beat would have left ``egr_valid`` at 1.

Test and scan
~~~~~~~~~~~~~

Every flip-flop is on a scan chain except the two of the reset synchronizer.
The layout swaps every flip-flop for its scan twin (SDFHx1 to SDFHx3) after
the floorplan and ties ``scan_en`` to every SE pin. After global placement it
stitches 32 chains by location. The flops are put in one order band by band,
first the south band stretch by stretch between the SRAM columns, then the
middle band east to west, then the north band west to east. Within a stretch
the order runs up and down columns 2 um wide. That order is cut into 32
chains of equal length, to within one flop. The pins of chain k sit on the
west edge at the middle of the k-th of 32 equal steps of the core height,
chain 0 at the south, so a chain's flops can lie anywhere along the block.
Each scan port has a buffer of its own, the ``scan_in`` buffer at its pin
and the ``scan_out`` buffer at the chain's last flop. The last chain ends at
the east end of the north band, and its ``scan_out`` wire runs about 330 um
to the west pin. The chain order is written to ``scan_chains.txt`` in the
flow's results.

The plan expected about 10,500 flip-flops. The netlist of layout-9 has
10,939, so a chain holds about 342, well under the limit of 600. ASAP7 scan
flops have only an inverted output, so whether a chain delivers its bits
inverted depends on what lies on it, and the scan shift check finds each
chain's length and polarity from the stitched netlist.

The SRAM wrapper blocks reads and writes while ``scan_en`` is 1, so shifting
never disturbs the buffers. The platform's simulation model of
``fakeregfile_64x64`` has single-port pins and ORs each write into the old
word, so the project has its own two-port model, written from the Liberty
pin list, in which a write replaces the word (DR-5).

Floorplan
---------

The outline is about 5:1, wide east to west, with a neighbour on each long
side. The ingress column is on the north edge and the egress column on the
south, and clocks, reset and scan enter on the west edge. Until RTL freeze
the outline script sized the core from the synthesized netlist at 46%
utilization. For the netlist of layout-9 that gave 335.5 x 67.5 um, inside a
die of 339.8 x 71.8 um.

The RTL was frozen at commit 403ed43, the last change that the first full
pass called for (the reset bypass drawn as a kit cell, for the reset
crossing). Synthesis of that commit measures 8,143.1 um2 of cells and
1,872.6 um2 of SRAMs. At 46% utilization and 5:1 this fixes the core at
329.99 x 66.42 um (21,918 um2) inside a die of 334.314 x 70.740 um. Later
RTL changes need a reason from a report, a review or a failing test.

Since the freeze the flow settings carry these two sizes
(``OUTLINE_CORE_SIZE`` and ``OUTLINE_DIE_SIZE``). The outline script rounds
the core up to whole sites and whole pairs of rows, which gives 6,111 sites
of 0.054 um (329.994 um) by 123 row pairs (66.42 um), adds the 2.16 um
margin on each side, and stops the floorplan unless the die comes out at
exactly 334.314 x 70.740 um. It no longer reads the netlist for the size,
and only reports the share of the core that the netlist's cells take
(45.7% for the frozen netlist). The floorplan check fails on any other die
or core, and on a utilization setting that would size the outline from the
netlist again.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - band
     - height
     - contents
   * - north
     - 16 um
     - the 64 input slices in a region of their own, input 0 at the west end,
       each about 5.2 um wide under its own pins
   * - middle
     - 19.5 um
     - the eight mux groups and the four output chains running east and
       west, the management unit at the west end, and the wide part of the
       scheduling unit's region
   * - south
     - 32 um
     - the four output units with their SRAM pairs flush with the south core
       edge, and the scheduling unit between the pairs of outputs 1 and 2

Output ``o`` is centred at x = (2o+1)W/8, on the boundary between mux groups
2o and 2o+1, except that outputs 1 and 2 each stand 14 um further out
(``SRAM_MIDDLE_SPREAD``), so that the scheduling unit fits between their
pairs (see below). Each SRAM stands upright (8.36 x 28 um, pins on one long
edge on M4). The west SRAM of a pair (``u_sram_high``) is mirrored, so both
pin edges face a channel of 12 um that holds the write stage and the egress
reader. A pair is 28.7 um wide, and each SRAM is placed on the site grid.

Each output gathers the half of the row that holds it, its near part, from
both sides, and the other half, its far part, through a chain that runs
towards the centre of the row and is registered there. Chains start afresh at
groups 0 and 4 running east and at groups 3 and 7 running west, so no chain
path crosses more than four mux groups.

.. list-table::
   :header-rows: 1
   :widths: 9 13 17 17 17 27

   * - output
     - centre (W = 329.99 um)
     - SRAM pair
     - near part, running east
     - near part, running west
     - far part, and the group that registers it
   * - 0
     - 43.4 um
     - 29.1 to 57.8 um
     - group 0
     - groups 3 to 1
     - groups 7 to 4, group 4
   * - 1
     - 111.9 um
     - 97.5 to 126.2 um
     - groups 0 to 2
     - group 3
     - groups 7 to 4, group 4
   * - 2
     - 222.4 um
     - 208.1 to 236.8 um
     - group 4
     - groups 7 to 5
     - groups 0 to 3, group 3
   * - 3
     - 290.9 um
     - 276.5 to 305.3 um
     - groups 4 to 6
     - group 7
     - groups 0 to 3, group 3

Positions are from the west die edge, with the core starting at 2.16 um.

Placement regions keep the units where the data flow wants them. The slices
have the north band. Each output unit has a region over its SRAM pair, 32 um
high, reaching 10 um beyond the pair and 2 um on the side of the scheduling
unit. A unit's members are the cells named by it and the unnamed gates whose
nets reach that unit alone, found in three rounds over the nets of up to 32
pins. In a first try with the named cells alone, the placer kept the units'
unnamed gates out of the regions, and the placed WNS fell to -306.6 ps
(Placement trials: regions for the output units and the scheduling unit, in
the run records).

The scheduling unit sits at the middle of the row, so its requests and
grants travel at most about 170 um east or west. Its region is one block
between the pairs of outputs 1 and 2, 2 um inside them, from the south edge
to 4 um below the north band (``SCHED_GAP``), at a density of 0.75
(``SCHED_DENSITY``). The unit turned out more than twice the planned size
(Sizes and margins), and at the flow's density of 0.60 its loop missed by
113 ps even with setup repair on the placement (layout-8). At 0.75 the loop
meets its cycle (layout-9, placement parasitics, DR-7).

With the pairs at (2o+1)W/8 the gap between them was 49.7 um, and the region
needed wings of 38.5 um over both pairs in the middle band. The wings took
the middle band where mux groups 3 and 4 and their chain registers belong,
and pushed that logic up to 70 um east and west. The global route then
overflowed on 6,333 tracks, nearly all of it east and west over the SRAM
columns of outputs 2 and 3, where only the bands above the SRAMs and M6 run
east and west (layout-14). With outputs 1 and 2 each moved 14 um outward,
the gap is 77.8 um wide and the region needs no wings. The overflow fell to
85 tracks on the same netlist (layout-15, Global route overflow and the
scheduling unit's wings, in the run records). The unit's cells fill 91% of
the block's height at 0.75, and the flow warns (FLW-913) if the wings come
back.

The far chain registers of each output take a strip at the bottom of the
middle band on that output's side of the scheduling unit, within the middle
half of the row. Group 3's registers, which feed outputs 2 and 3, are in the
east strip, and group 4's in the west.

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
       ``ing_ready`` that of input 32, at the middle.
   * - south
     - 274
     - M5, with M3 where M5 is full
     - Each output's 68 pins over its channel, ``egr_mgmt`` with output 0,
       ``egr_ready`` at the middle
   * - west
     - 69
     - M4
     - ``test_mode``, ``rst_n``, ``clk``, ``scan_clk`` and ``scan_en`` at
       the middle, four tracks apart, and each chain's ``scan_in`` and
       ``scan_out`` at 32 equal steps of the core height, chain 0 at the
       south

The pin order is written out for both neighbours by ``make pin-order``, from
the final layout. The integration notes describe the file.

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
     - signals, north and south pins, power straps
   * - M6
     - horizontal
     - 64 nm
     - signals, clock, one track in four reserved
   * - M7
     - vertical
     - 64 nm
     - signals, clock, one track in four reserved
   * - M8, M9
     - horizontal, vertical
     - 80 nm
     - power mesh, block power pins on M9

Three manufacturability rules are set by script from the installed kit and
only tighten it. Clock nets above the last buffer level route on M6 and M7
only. Cells with five or more signal pins (scan flops, AO22, AOI22, NAND4 and
others) get one site of padding on each side. One track in four on M6 and M7
is blocked over the whole outline for the chip's grant and telemetry routes
across the slice stack. These are the first track of each layer's grid and
every fourth after it, about 280 of the 1,122 M6 tracks across the die and
1,330 of the 5,310 M7 tracks along it. A script reports each rule, and the
result must be zero exceptions.

Power is a mesh of M8 and M9 straps over the M1 and M2 rails, with M5 straps
in between. The M5 straps come in pairs every 21 periods of the M7
reservation (5.376 um), and the 1.6 um M8 straps in pairs every 24 periods
of the M6 reservation (6.144 um). Strap pitches and spacings are whole
multiples of four tracks, and the stacks from M5 to M8 cross M6 and M7 in
one cut midway between two reserved tracks, so every reserved track stays
empty. The 1.6 um M9 straps are every 10.752 um and carry the block's power
pins. Each SRAM has a grid of its own, a pair of M5 straps every four M7
periods joined to its M4 power pins and stacked to M8 between the reserved
tracks. The M8 straps are shifted by whole M6 periods until none crosses an
SRAM's edge or its halo, so that every stack is a full crossing midway
between two reserved tracks. The kit gives M8 and M9 no resistance, so the
wire values give them one for the drop analysis.

The static drop must stay within 3% per rail, with each SRAM taken as
2.5 mW (20 mW for the eight). The slice has no inner levels, so the whole
3% is its own, measured from its M9 pins. On the chip the drop of the chip's
own grid to these pins adds to it, and the integration notes say how that is
to be shared. Sign-off takes each SRAM at its Liberty view's power plus
2.5 mW, about 7.1 mW, so it measures the drop above the required load.
Sign-off measured 1.86% on VDD and 1.58% on VSS on layout-16,
worst at the SRAMs of output 0 (Detailed route, ECO and sign-off checks of
layout-15 and layout-16). Layout-13, whose core straps crossed each SRAM
only once or twice, had 8.49% and 7.54%.

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty, and
hold there and at FF with 8 ps. Port budgets count from the mean clock
arrival at the port registers (``at_mean_arrival`` in the SDC). Every port
register sits at its pin. A port that meets only registers drives or takes
them directly. A port that meets logic, such as a request or framing input
that is qualified before its register, or an output that the block also reads,
gets a buffer at its pin (``flow/port_buffers.tcl``), BUFx2 on inputs and BUFx4
on outputs. Buffering every port instead raised the global route overflow
from 6,333 to 35,250 tracks (layout-14b).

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
     - one cycle each, up to about 170 um east or west and 40 um south
   * - scheduling unit input register to grant register
     - one cycle for counter update, 64-way round robin, claims, conflict
       resolution, slot check and pointer update, 25 to 30 gate levels on
       the worst placed paths
   * - slice beat register along the near part of a chain to the near part
       register
     - one cycle, at most four mux groups, about 170 um east or west and
       40 um south
   * - slice beat register along the far part to the far chain register
     - one cycle, at most four mux groups and on to the strip on the
       output's side, up to about 250 um east or west
   * - far chain register to the write register
     - one cycle, up to about 90 um east or west
   * - SRAM read to egress register
     - 218 ps access from the typical-only view plus 10% derate, 240 ps
       (an estimate)
   * - clock
     - insertion at most 350 ps, skew at most 80 ps

Chain registers
~~~~~~~~~~~~~~~

The plan first kept each chain in one cycle, from the slice's beat register
to the write register, with a register at the centre of the row as the
fallback if placed timing missed. It missed. On the netlist with the
placeholder scheduling unit, the worst chain path into output 1's write
register was -5.5 ps at placement once the output units had their regions
(layout-4). With the slices also held in the north band, so that the chains
carried the full distance from the north edge, it missed by 91.3 ps after the
trial tree (layout-5). That path ran from a select register with a fanout of
30 through an AND-OR stage in each of six mux groups, 10 gates in all, and
the output unit's gated clock arrived 33 ps before the slice's.

So every chain is now cut at the centre of the row. The far part is
registered next to the centre, by group 4 for outputs 0 and 1 and by group 3
for outputs 2 and 3 (``far_partial_q``). The registers sit in a strip on the
side of the output that they feed (Floorplan), so the first leg of a far
part runs up to about 250 um and the second up to about 90 um. The near part is
registered at the output unit (``near_partial_q``), so every beat passes
exactly one chain register and every input keeps the same latency. The two
registers add 525 flip-flops. The write register now holds beat k in g+5+k,
the fourth beat is written in g+8, the earliest read is in g+9 and the cell
leaves in g+11 to g+14. ``CREDIT_LAG`` did not change, because it comes from
the slice's own window count. The earliest egress in the interface
specification moved from 10 to 11 cycles after the grant, and its table of
normal operation from t+14 to t+15. On the first real netlist every chain
path meets at placement (layout-9).

Clock tree
~~~~~~~~~~

The clock comes from the flow's tree builder, run from the ``clk`` pin on
the west edge through the clock mux. On layout-19 it has 413 buffers in up
to 11 levels over 10,684 sinks, the first of them about 48 um in from the
pin. The four output clock gates take their clock from the tree, each SRAM
gets a driver of its own after it (below), and the nets above the leaf
buffers are routed first on M6 and M7. Every sink is about 320 um of wire
from the pin, so the 350 ps insertion has little margin (DR-8). On the
extraction of layout-19 the tree meets its limits at every corner
(``make check-clock-tree``, with ``clk`` driven as in the functional SDC
and no derating):

======  ===========  ========  =============
corner  insertion    skew      register mean
======  ===========  ========  =============
SS      328.9 ps     38.7 ps   299.4 ps
TT      247.1 ps     32.9 ps   221.7 ps
FF      201.8 ps     33.6 ps   178.1 ps
======  ===========  ========  =============

Output 3 sets the margin. Its 452 gated registers average 319.7 ps at SS,
20 ps behind the block's mean, its SRAMs are the latest sinks at up to
328.9 ps, and its ``near_partial_q`` is the latest port register, +21.9 ps
from the mean against the 30 ps that sign-off allows. Every SRAM driver
came out at ``BUFx12f``, the largest size offered, and the SRAMs still
arrive 2 to 9 ps after their own registers on the final SPEF at SS. A larger SRAM driver, or one
fed a level higher, and a balanced gated subtree for output 3 are the first
places to gain margin.

The plan had an M6 trunk from the middle of the west edge to the centre of
the block, a balanced M6 and M7 tree to 16 taps, one over each group of four
input slices, leaf trees at most two levels below a tap, and port taps that
clock the input port registers about 15 ps ahead of the mean. It was
estimated at 325 to 375 ps of insertion at SS (180 to 205 ps for the trunk
and tree with large buffers, 105 to 130 ps of leaf levels and about 40 ps
for the scan clock select). The trunk is still in the flow, built by script
when ``CLOCK_TRUNK`` is 1, so that its trial can be repeated.

Its first build, on layout-14 without the half buffers, was routed and
measured 369 ps of insertion and 85 ps of skew at SS on extracted wires (the router's
timer, with the SDC's clock driver), against 327 ps and 35 ps for the flow's
own tree on the same placement. Its branch nets ran up to 124 um from the
centre with no repeater, so the branch inputs saw 134 to 222 ps of slew.
With the half buffers it reached 430 ps on the global route's wires. Both
routed layouts that were compared were unfinished, with 3,538 and 4,137
router violations, so the comparison judges this build of the trunk and not
a trunk with repeaters on its branches. Since the flow's tree meets both
limits, the trunk was not built again. The figures are in the run record
Planned clock tree on layout-14.

Each SRAM clock pin is 25 fF, as much as about 50 flip-flops, so the SRAM
clock pins are taken off the clock nets before the tree. After it each SRAM
gets its own driver beside its pins, fed from the net above the nearest leaf
buffer of its output's gated tree, and sized from BUFx4 to BUFx12f to bring
its arrival nearest the mean of those registers. In layout-9 every SRAM got a
``BUFx12f``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - trial tree of layout-9, placement parasitics
     - insertion
     - skew
     - SRAM clock pins
   * - SS, no SDC
     - 239.2 ps
     - 71.0 ps
     - 188.4 to 194.1 ps
   * - SS, functional SDC
     - 258.1 ps
     - 77.9 ps
     -
   * - FF, no SDC
     - 137.8 ps
     - 37.6 ps
     - 109.5 to 113.2 ps
   * - FF, functional SDC
     - 148.1 ps
     - 41.3 ps
     -

These come from the project's tree check, with the clock wires at the M6
values. The flow's own report, which takes the mean of M6 and M7 and the
router's estimate, gives 253.1 to 371.3 ps at SS, a spread of 118.2 ps. The
two disagree by up to 110 ps, so insertion and skew are not settled until the
tree is timed on extracted wires. On layout-14's routed database the same
check read 311.9 ps and 38.2 ps at SS, 196.7 ps and 35.7 ps at FF and
238.0 ps and 34.8 ps at TT, so its placement figures are 50 to 70 ps low.

Port hold
^^^^^^^^^

The input budgets count from the mean arrival through a reference register.
A hold check at a port register then gets no credit for the clock path that
it shares with the reference, so the reference's clock is taken early and
the port register's late over the whole latency. With the clock mux, which
takes ``clk`` on two inputs and has early and late arcs of its own, that
costs about 26 ps at FF and 47 ps at SS on layout-19, before the hold
uncertainty and the flop's hold time. The functional inputs' 25 ps minimum
takes part of it, and one delay cell a bit takes the rest (Input hold).
Sign-off allows a port register at most 30 ps from the mean at every
corner, so an earlier clock at the port registers could take only part of
it.

Sizes and margins
-----------------

Outline
~~~~~~~

The first estimate was 50,000 cells at about 0.16 um2 each with padding, plus
eight SRAMs of 8.36 x 28 = 234 um2, at 46% utilization.

=========================================  ==================
cells, 50,000 x 0.16 um2                   8,000 um2
SRAMs, 8 x 234 um2                         1,873 um2
total placed area                          9,873 um2
core at 46%, 9,873 / 0.46                  21,460 um2
height at 5:1, sqrt(21,460 / 5)            65.5 um
width, 5 x 65.5                            327.6 um
=========================================  ==================

This gave a core near 330 x 66 um. Until RTL freeze the outline script
computed the same figure from the synthesized netlist, counting every
flip-flop as its scan twin and adding the padding of every cell that gets
it, and rounded the height to whole pairs of rows. For the netlist of
layout-9 it gave 335.5 x 67.5 um
(22,646 um2), and the placed design used 46.4% of it. The three bands
(16 + 19.5 + 32 um) fill the height, and the south band is set by the 28 um
SRAMs.

Cell count
~~~~~~~~~~

The first synthesis, of the RTL with the first version of the scheduling unit
and before the chain registers, gave 46,955 cells (46,947 standard cells and
the eight SRAMs) with 10,345 flip-flops, 8,613 um2, 89% LVT and 11% SLVT.
With the chain registers the netlist of the placement runs has 47,092 cells
and 10,939 registers (8,704 um2). Placed, layout-9 has 56,217 logic cells,
and 68,026 after the trial tree, of which 10,962 are hold cells and 8,365 of
those are on paths from input ports.

The planned size is corrected to about 56,000 placed cells before the clock
tree and hold repair. Two things make the difference. The scheduling unit
holds 2,653 flip-flops and, with the gates whose nets reach it alone, 19,647
cells and 2,819 um2 with padding, against the 1,700 flip-flops, 8,700 cells
and 1,350 um2 of the plan. And hold repair at the input ports adds about
8,400 cells after the tree. The design is neither padded nor cut to reach
the old figure.

Routing across a vertical cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain crosses any vertical cut at most once for each output, so at most
4 x 65 = 260 chain bits run east and west at any point. Near the centre, the
requests (about 100 bits) and grants (about 90 bits) of the inputs on one
side join them, about 450 bits in all. The plan counted 1,375 M4 tracks and
773 unreserved M6 tracks over the 66 um height, 2,148 in all, so the crossing
would take about 21% of them. Held to the 20 um middle band, the chains alone
would take 40%.

That count is wrong at an SRAM column. The SRAM view blocks M1 to M4, so over
the 28 um of an SRAM a wire crossing east or west has only M6, of which a
quarter is reserved. The global route of layout-9 ended with overflow on
43,633 tracks, nearly all on M2 (12,040), M4 (12,873) and M6 (17,009). The
columns from 40 to 60, 100 to 120 and 200 to 240 um from the west edge, over
outputs 0, 1 and 2, hold 82% of it, and at output 2 it sits over the two
SRAMs at every height and little in the channel between them. Only about 6%
lies within 1.5 um of the north band edge. So the band edge of DR-6 is not
the limit, but the east-west wiring across the SRAM columns is. That was
the state of layout-9. On layout-20, release 1.1, the route that detailed
routing follows has 19 tracks over the adjusted capacity, all on edges with
free tracks, 16 of them at the outer edge of output 1's SRAM pair, and
layout-19 had 27. There the mux groups' wires rise over the SRAM tops. M4 keeps its
routing margin only inside the SRAM pairs, for the SRAM pins, since no
standard cell has a pin on M4 (Layout-19, release 1.0, in the run
records).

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

The functional inputs have a minimum delay of 25 ps. The interface
specification derives it in its section Port timing from the neighbour's
earliest launch at FF, 41.8 ps at 5% early derate, less a 15 ps bound on
how early the chip clocks the launching register. Release 1.0 took 0 ps, since nothing was then known
of that skew (R2-5), and carried 9,284 hold cells on input port paths for
it, about two on each north input bit.

The run record Hold at the input ports breaks the hold requirement of
layout-19 into its terms at each port register. For the cell beats, 4,224
of the 4,421 port endpoints, the means are these, in ps:

=============================================  =====  =====
term                                           FF     SS
=============================================  =====  =====
reference register's clock, early against mid  13.4   23.8
reference register's mid against the mean      0.0    0.0
port register's clock, late against mid        13.1   23.3
port register's mid against the mean           0.3    -0.6
hold uncertainty                               8.0    8.0
library hold time                              6.4    -6.7
port's own wire, taken off                     4.3    7.9
need with a 0 ps minimum                       36.8   39.9
=============================================  =====  =====

A register's mid is the midpoint of its early and late clock arrival, as
the mean is taken. The early and late spreads are the 5% derates and the
two arcs of the clock mux.

A beat pin drives its register directly, so its own path gives almost
nothing, and its need, up to 51 ps at FF and 56 ps at SS, is more than the
longest delay cell gives at FF (``HB4xp67``, 34 ps as derated on
layout-19's paths). The request and credit inputs pass their port buffer
and the ready qualification and need 8 ps or less on average.

Three levers were weighed against that table.

* The input minimum takes its value off every need. With 20 ps every beat
  still needed delay at FF and about a fifth of them more than one
  ``HB4xp67`` gives, so the best 20 ps layout kept 5,289 cells on port
  paths. With 25 ps a beat needs at most about 26 ps at FF on layout-19's terms, and 24.7 ps on layout-20, which one cell
  covers. The minimum asks the chip to keep its side of the budget, as the
  integration notes state.
* Hold repair takes ``HB4xp67`` alone among the delay cells, pads only the
  ends that miss its margin, and keeps the margins that the measured
  difference to sign-off's extraction asks for. The ECO on routed wires
  keeps 2 ps, since the flow's timer reads an endpoint with little slack up
  to 1.94 ps high at FF. The repair after the tree reads placement wires,
  which time port hold 2 to 3 ps below sign-off at the median. At a margin
  of 0 it put a second cell on beats whose need at SS one cell covers, as
  if it sized its chains from the delay cell's fastest corner. It keeps
  -4 ps, which leaves those ends to the ECO. The overflow and setup of the
  layout moved widely with this margin, and -4 ps was the one value that
  met the count, the overflow and setup together. In shift the scan
  clock's arc through the mux takes 5.2 ps (FF) and 8.2 ps (SS) more from
  every input path, so the ECO repairs hold a second time with the input
  minimums lowered by 8.2 ps.
* An earlier clock at the port registers was not taken. A lead of L takes
  about 1.05 L off each need, but one cell a bit stays the floor until the
  need falls to 0, which would take a lead of about 20 ps. The beat
  registers lie -8.4 to +10.5 ps from the mean at FF, so that lead would
  put the earliest at about -28 ps against the 30 ps that sign-off allows,
  and the port taps of the planned trunk missed the tree's own limits when
  they were built (CL-5).

The run record Hold at the input ports gives the trials. Release 1.0
counted its hold cells in the north band, 329.99 x 16 = 5,280 um2 of core.
Its 4,738 port registers take about 1,870 um2 as padded scan flops and the
rest of the slices about 900 um2. Two delay cells a bit added about 520 um2
there, and one ``HB4xp67`` a bit adds about 430 um2.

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

``OUTSTANDING``, the requests tracked per input and output, was planned at 8
and may be set between 4 and 12 after the first synthesis, to bring the cell
count nearest the planned 50,000. It only changes the 256 request counters
between three bits (4 to 7) and four bits (8 to 12), which was estimated at
about 1% of the cells. The first placements at 8 gave about 56,000 cells, so
``OUTSTANDING`` is set to 4, the value nearest 50,000. Every bench run passes
with it, and the workload still sustains 100%. The cell counts above were
measured at 8. At 4, layout-20 (release 1.1) has 44,520 logic cells and
55,354 placed cells, the hold and port buffers included, where layout-19
had 61,593. The ingress
obeys the same limit, so the value is frozen with the interface.

Planned and measured
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - figure
     - planned
     - measured
   * - standard cells
     - about 50,000 placed
     - 46,947 at the first synthesis, 47,092 with the chain registers,
       56,217 placed and 68,026 after the trial tree (layout-9), 61,593
       placed with 44,376 logic cells on release 1.0 (layout-19), and
       55,354 placed with 44,520 logic cells on release 1.1 (layout-20)
   * - flip-flops
     - about 10,500
     - 10,345 at the first synthesis, 10,939 with the chain registers,
       10,683 on layouts 19 and 20
   * - scheduling unit
     - 1,700 flip-flops, 8,700 cells, 1,350 um2
     - 2,653 flip-flops, 19,647 cells, 2,819 um2 with padding
   * - ``OUTSTANDING``
     - 8 (4 to 12)
     - 4
   * - core outline
     - near 330 x 66 um
     - 329.99 x 66.42 um, frozen at RTL freeze (commit 403ed43)
   * - SLVT share
     - at most 32%
     - 11% at the first synthesis, 17.6% placed and 12.6% after the trial
       tree (layout-9), 2.70% routed (layout-19), 2.67% on layout-20
   * - scheduling loop at SS
     - one cycle
     - +51.0 ps placed, +4.2 ps after the trial tree (layout-9), and
       +40.1 ps for the whole block at sign-off (layout-19), +29.2 ps on
       layout-20
   * - clock insertion
     - at most 350 ps (estimate 325 to 375 ps)
     - 239.2 ps, 258.1 ps with the functional SDC (layout-9 trial tree),
       328.9 ps at SS on extracted wires (layout-19), 329.7 ps on layout-20
   * - clock skew
     - at most 80 ps
     - 71.0 ps, 77.9 ps with the functional SDC (layout-9 trial tree),
       38.7 ps at SS on extracted wires (layout-19), 37.9 ps on layout-20
   * - hold cells on input port paths
     - up to 8,962 with a 0 ps minimum, at most 4,642 with 25 ps
     - 8,365 (layout-9 trial tree), and 9,284 of 11,070 hold cells on
       layout-19, 3.6% over, with the hold ECO's 1,114 included, and 4,370
       of 4,866 on layout-20, release 1.1 (``scripts/port_hold_cells.py``
       on the final netlist)
   * - global route overflow
     - none
     - 43,633 tracks (layout-9), 27 tracks over the adjusted capacity at
       the route that detailed routing follows on layout-19, and 19 on
       layout-20, with free tracks on every edge (open)
   * - sustained throughput
     - at least 94%
     - 100% (``test=workload``)

Verification
------------

The interface specification and a reference model in SystemVerilog come
before the RTL. The self-checking testbench is written from the
specification by someone other than the RTL's author, and uses the reference
model as its scoreboard. Its runs are short enough to run together in CI.
Every run passes on the RTL with ``OUTSTANDING`` at 4.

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
     - many inputs on one output, with round-robin order checked over all
       inputs and over sparse sets of requesters
   * - ``test=backpressure``
     - egress credits withheld and given in bursts, and credits advertised
       while the slice is idle after reset and again while every output is
       idle after traffic, each of them then spent on exactly one cell
   * - ``test=registers``
     - read and write of every register, every status code, replies in
       order with data, a data and a management request from input 0 in one
       cycle
   * - ``test=errors``
     - every protocol error of ``ERROR_FLAGS``, framing errors on data and
       commands with their credits, an overflow on every request pair, and
       request streams past the ingress's own count on every pair, where a
       request is accepted on a grant ``GRANT_LATENCY`` cycles after it and
       dropped when the grant comes a cycle later, with ``PROTOCOL_ERRORS``
       checked exactly
   * - ``test=disable``
     - disable and enable of each output in traffic, output 0 full and then
       disabled and re-enabled by management, with every slot free and every
       credit returned at the end
   * - ``test=reset``
     - the reset at its minimum length in mid-traffic from a random start,
       in each beat of an egress cell and of a data window, neighbours that
       take the full ``NEIGHBOUR_RESPONSE``, and a request on every output,
       an egress credit on every output and a read of ``CONTROL`` in the
       first cycle with ready at 1, each checked as sent and answered
   * - ``test=fairness``
     - the starvation patterns of DR-4 and R2-3, a full output that holds a
       claim past the bound (R2-1), an input shared by two outputs, with an
       assertion on the 600-cycle bound
   * - ``test=testmode``
     - the slice clocked from ``scan_clk`` at 10 ns with the reset
       synchronizer bypassed, with traffic and a reset, and ready falling and
       rising two cycles earlier than in functional mode
   * - ``test=claims``
     - same-cycle conflicts whose previous winner must lose, the last free
       slot of every output reserved for a busy round-robin choice, and the
       scheduling model's longest-wait trace replayed
   * - ``test=search``
     - round-robin order of outputs 0 and 1 checked grant by grant, from
       every pointer position at every distance, with busy requesters

Sign-off runs the bench in Verilator, each run from random values of every
variable drawn from its own seed (``+verilator+rand+reset+2``), and ``make
sim`` does the same. ``make sim-fourstate`` runs every run of ``design.json``
in the team's simulator in four states. ``make sim-random-start`` runs
``test=reset`` with every register and memory of the slice started from
random two-state values, once for each of the seeds 1 to 4. ``make
sim-random-start-bad`` applies ``tests/cases/fourstate_ready_reset.patch``,
which takes the reset off the ready counter, and passes only if that run
fails. All three passed on the frozen RTL, and the bad case failed with ready
rising seven cycles early after every reset.

Reset runs
~~~~~~~~~~

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after it ends, the reset at its minimum length and a reset from a
random start state. The slice has one reset, ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requirement
     - runs that cover it
   * - the reset alone in mid-traffic
     - ``test=reset``, twelve resets while the neighbours keep running, in
       each beat of an egress cell, of a data window and of a command
       window, on an ingress credit and at a random cycle, with stale
       transfers from neighbours that take ``NEIGHBOUR_RESPONSE``.
       ``test=testmode`` resets in traffic with the synchronizer bypassed.
   * - an access in the first cycle after reset
     - ``test=reset``, a request on every output, an egress credit on every
       output and a read of ``CONTROL`` in the first cycle with ready at 1,
       after each of the twelve resets. The bench checks that all three were
       sent in that cycle, and that each was answered (four cells per output
       on four credits, and the reset value of ``CONTROL``).
   * - the minimum reset length
     - ``test=reset``, every reset ``RESET_CYCLES`` long, the first one from
       power-up included, with ready checked to the cycle on both edges.
       ``test=testmode``, a reset of ``RESET_CYCLES`` in test mode.
   * - a reset from a random start state
     - ``test=reset`` in sign-off and ``make sim``, whose first reset is of
       minimum length from random values of every variable, and ``make
       sim-random-start`` from four random two-state states of the slice

Mutants
~~~~~~~

Sign-off draws its mutants from the RTL and runs every bench run against
each. With the frozen RTL and this bench, ``signoff run
signoff/marsala_xbar.toml --only mutants`` caught 28 of the 30 mutants of the
whole draw and 19 of the 20 in control logic, and proved one more equivalent.
The same draw with the bench before the request streams of ``test=errors``
and the ready checks of ``test=testmode`` left five survivors. Two of them now
fail a run. No pin shows the change of the other three, as the table says.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - run that catches it, or why no pin shows it
   * - 103
     - In the counter of input 48 and output 2, a request that finds the
       counter full while a grant of the pair is decided in the same cycle
       clears the count (bit 2 stuck at 0).
     - ``test=errors``, with the request streams on every pair. The
       interface specification now states the outcome at the pins, in
       section Request link.
   * - 8
     - The reset bypass is never selected in test mode, so the synchronizer
       stays in the reset path.
     - ``test=testmode``, which checks that ready falls and rises two cycles
       earlier than in functional mode, as the interface specification
       states in section Reset and ready.
   * - 9
     - The clock gate enable of output 2 is stuck at 1.
     - None. The gate stops the output unit's registers only while the output
       has no write, no stored cell and no egress cell. Clocked in that state,
       every gated register holds its value, or (the near part of the chain
       and the write data) takes one that is loaded again before it is used.
       ``egr_data`` holds too, since the SRAM read data holds between reads,
       and it is undefined between cells in any case. The
       interface specification says nothing of the output's clock, and the
       plan's gate only saves power. The one idle behaviour it names,
       credits kept while the output is idle, runs on the free clock and is
       tested by ``test=backpressure`` after reset and after traffic.
   * - 0
     - ``write_enable_low`` of output 0 resets to 1.
     - None. It writes one beat of slot 0 in the low SRAM during reset and in
       the first cycle after it. Reset empties the buffer, and slot 0 is the
       first slot taken afterwards, so the cell that takes it writes all four
       beats before the slot is read. The error bit of the write stage that
       the extra write loads is reloaded by the first beat of that cell.
   * - 101
     - Bit 30 of the increment of ``CELLS_IN[o]`` is stuck at 0.
     - None in a short run. The counter reaches bit 30 after 2^30 cells,
       more than 4 x 10^9 cycles at one cell every four cycles, and the
       counters are read-only, so a test cannot preset them.

The request, grant, slot and credit protocol was model-checked in Murphi
before the scheduling unit's RTL was written. ``make model`` runs both models
outside CI, each with a limit of five minutes. Both found no error. The times
are with eight threads on the shared build machine.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - model
     - size
     - checks
     - result
   * - ``model/protocol.m``
     - two inputs, two outputs, two slots (output 0: one data and one
       reply), ``OUTSTANDING`` of 2, three data cells, two commands that
       disable and enable one output, at most one bad cell, egress room of
       one cell
     - A message that a state does not expect is an error. The model checks
       slot ownership, data and order per input and output, conservation of
       requests, windows against ``ing_credit``, egress credits and slot
       credits, and deadlock.
     - 5,296,209 states, 26.4 M rules, 67 s
   * - ``model/sched_pipeline.m``
     - two inputs, three outputs and the management target, ``OUTSTANDING``
       of 1, two data slots per output, one clock cycle per rule
     - The model holds the scheduling unit's tables, busy check, claims with
       slot reservation and ages, conflicts, reply priority and disable, and
       bounds the wait of one request at 38 cycles.
     - 9,202,962 states, 58.8 M rules, 243 s

The writer of the models had to decide several things that the plan left
open. In the message model every message is a step of its own, so every
order of arrival is explored. Its workload is finite, so a state with no step
left but the finished one is a deadlock, and the deadlock check covers
liveness. It frees a slot and returns its credit to the scheduler in one
step. In the pipeline model the requests of a cycle are the input register
and count as pending in that cycle, which is the only bypass, and slot
returns and enable changes fall between two clock edges. The wait counter
counts the cycles in which the watched request is pending at an enabled
output that holds a free or reserved slot, and it restarts on the grant and
when the output is disabled. The scheduling rules also left three cases
open, which the model and the scheduling unit settle the same way (section
Scheduling): the order of claims placed on one input in one cycle, the
priority after two conflicts in one cycle, and an output whose round-robin
choice it has claimed itself.

What the models leave out:

- The message model has no timing, so ``GRANT_LAG``, ``CREDIT_LAG`` and the
  four-cycle spacing are left to the pipeline model. It has no reset. Bad
  framing is limited to data cells, since a lost command would need a resend
  that the ingress does not model.
- The pipeline model runs without management requests, because with them
  its state space passes five minutes. A run with them and the management
  target watched explored 21 million states in 28 minutes without an error
  and did not finish. Outputs 0 and 2 return their slots at once and never
  fill, and only output 1 changes its enable. Each run watches one request,
  input 1 at output 0 in ``make model``, and the runs at the other outputs
  take 731 to 911 s with four threads. Reset is not modelled.

Each counterexample becomes a bench test. Without claims, the pipeline model
finds the starvation of DR-4, which the busy input pattern of
``test=fairness`` repeats at full size. The 48-cycle trace that the bound of
37 gives is replayed in ``test=claims``.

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
     - a pattern shifted through every chain of the stitched netlist, with
       each chain's length and polarity
   * - four-state simulation
     - no control output is unknown after reset
   * - rule report
     - the three manufacturability rules, with zero exceptions
   * - SLVT share
     - at most 32% of cells are SLVT, which is used only where a path needs
       it
   * - clock tree
     - insertion at most 350 ps and skew at most 80 ps at every corner,
       clock-pin slew at most 60 ps at TT, and port registers within 30 ps
       of the mean register arrival at every corner, on the final SPEF
   * - chain lengths
     - 32 chains of at most 600 flip-flops, the reset synchronizer off them
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design (in CI)
   * - placed-design check
     - constraints that match nothing, unconstrained endpoints, SRAM
       placement on the site grid and the supplies of the placed design
