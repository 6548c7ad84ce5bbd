Marsala-XBAR interface
======================

Marsala-XBAR is one slice of the switch's crossbar plane. It takes cells from
64 ingress links and delivers them on four egress links. An ingress asks for
an output with a request, the slice answers with a grant when the output has
room, and the ingress then sends the cell in a fixed window on its data link.
Each output stores granted cells in its own 32-cell buffer and drains them to
its egress link, one cell for each credit that the egress has returned.

This document is the specification of what is seen at the ports and at the
management registers. The plan (the companion document on architecture,
floorplan and clocking) says how it is built. Everything here can be checked
from the ports alone.

Sizes and fixed latencies
-------------------------

All times are in cycles of ``clk``. Cycle numbers count rising edges, and a
signal "in cycle n" is the value on the pin between edge n and edge n+1.

============================  =======  ==================================================
name                          value    meaning
============================  =======  ==================================================
``INPUTS``                    64       ingress links
``OUTPUTS``                   4        egress links
``SLOTS``                     32       cells buffered per output (31 data and 1 reply on output 0)
``BEATS``                     4        64-bit beats per 32-byte cell
``OUTSTANDING``               4        requests per input and output that may wait for a grant
``GRANT_LATENCY``             4        request on the pins to its grant on the pins, uncontended
``GRANT_LAG``                 2        grant on the pins to the cell's first beat on the pins
``CREDIT_LAG``                8        grant on the pins to its ``ing_credit`` pulse
``EGRESS_CREDITS_MAX``        63       egress credits the slice can hold per output
``RESET_CYCLES``              4        shortest ``rst_n`` low time, in ``clk`` cycles
``READY_DELAY``               8        sets when ``ing_ready`` and ``egr_ready`` rise after reset
``NEIGHBOUR_RESPONSE``        4        longest time a neighbour may take to act on a ready change
============================  =======  ==================================================

Ports
-----

Input ``i`` owns bits ``[64*i+63:64*i]`` of ``ing_data``, bits ``[2*i+1:2*i]``
of ``req_port`` and ``gnt_port``, and bit ``i`` of every other per-input
vector. Output ``o`` owns bits ``[64*o+63:64*o]`` of ``egr_data`` and bit ``o``
of every per-output vector.

=================  =====  =====  =====  ===========================================================
port               dir    width  edge   function
=================  =====  =====  =====  ===========================================================
``clk``            in     1      west   core clock, 1.0 GHz
``rst_n``          in     1      west   asynchronous reset, active low
``scan_clk``       in     1      west   scan shift clock, 100 MHz, asynchronous to ``clk``
``test_mode``      in     1      west   selects ``scan_clk`` and bypasses the reset synchronizer
``scan_en``        in     1      west   scan shift enable
``scan_in``        in     32     west   scan chain inputs
``scan_out``       out    32     west   scan chain outputs
``req_valid``      in     64     north  request strobe, one request per cycle per input
``req_port``       in     128    north  requested output, 2 bits per input
``req_mgmt``       in     1      north  management request from input 0
``gnt_valid``      out    64     north  data grant, one cycle
``gnt_port``       out    128    north  granted output, 2 bits per input, valid with ``gnt_valid``
``gnt_mgmt``       out    1      north  management grant to input 0
``ing_data``       in     4096   north  cell beats, 64 bits per input
``ing_valid``      in     64     north  beat valid
``ing_sop``        in     64     north  first beat of a cell
``ing_eop``        in     64     north  last beat of a cell
``ing_credit``     out    64     north  one pulse for each granted window
``ing_ready``      out    1      north  the slice accepts requests and cells
``egr_data``       out    256    south  cell beats, 64 bits per output
``egr_valid``      out    4      south  beat valid
``egr_sop``        out    4      south  first beat
``egr_eop``        out    4      south  last beat
``egr_mgmt``       out    1      south  the cell on output 0 is a management reply
``egr_credit``     in     4      south  one pulse for each cell of room at the egress
``egr_ready``      out    1      south  the slice accepts egress credits
=================  =====  =====  =====  ===========================================================

Every output is driven from a flip-flop. Every input except the clocks,
``rst_n``, ``scan_en`` and ``test_mode`` is captured by a flip-flop in the
cycle it arrives, behind at most the ready qualification and, for beats, the
framing check.
``scan_out`` carries the last flip-flop of each scan chain and has no meaning
in functional mode. In functional mode ``test_mode`` and
``scan_en`` must be 0.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, M, which the integration notes give per corner as a time after
the ``clk`` pin. An input's minimum is the earliest time at which its data
may change. The block counts it from the early clock at its reference
register, the register nearest M, and the chip must keep it in its own hold
analysis at FF and SS, with its own derates and uncertainty. The
integration notes give that early clock per corner as a time after M.

The minimum of ``req_valid``, ``req_port``, ``req_mgmt``, ``ing_data``,
``ing_valid``, ``ing_sop``, ``ing_eop`` and ``egr_credit`` is 25 ps. It is
the neighbour's earliest launch less a bound on how early the chip clocks
the launching register against that early clock.

===============================================================  =========
term, at FF                                                      time
===============================================================  =========
launch through a DFFHQNx1 and a BUFx4, LVT, 20 ps clock slew     44 ps
the same at 5% early derate                                      41.8 ps
less the bound on the launching register's early clock           15 ps
earliest change at the pin                                       26.8 ps
minimum                                                          25 ps
===============================================================  =========

The same launch takes 83 ps at SS at early derate, so FF sets the figure.
Where the neighbours' clocks or cells do not give the minimum, the chip pads
the wires between the blocks.

The same inputs keep 25 ps in shift mode, since the neighbours shift on
``scan_clk`` through the same launch. The scan inputs keep 0 ps, since the
tester drives them. ``rst_n`` has no hold check in functional mode and
0 ps in shift. Outputs have
a minimum of 0 ps. They may change at M itself, and a neighbour that
captures later covers the difference with its own hold margin.

Normal operation
----------------

A cell takes the following steps. The cycle numbers are for one request with
nothing else in the slice.

===========  ==============================================================
cycle        event
===========  ==============================================================
t            ``req_valid[i]`` is 1 and ``req_port`` names output ``o``
t+4          ``gnt_valid[i]`` is 1 and ``gnt_port`` names ``o``
t+6 .. t+9   the ingress drives the cell's four beats on input ``i``
t+12         ``ing_credit[i]`` pulses
t+15 ..      the cell leaves on output ``o``, if the egress holds a credit
===========  ==============================================================

Request link
~~~~~~~~~~~~

A request is one cycle with ``req_valid[i]`` at 1. It names an output on
``req_port``. An ingress may send one request per cycle. The slice counts
requests per input and output that have not been granted yet. An ingress must
keep the number of its requests to output ``o`` that have not been granted
(a dropped request does not count), counted when it sends a new one and
including it, at ``OUTSTANDING`` or below.
Such a request is always accepted. Requests are never withdrawn: every
accepted request is granted once.

The slice decides a request in cycle t against the grants of the same input
and output that are on the pins up to cycle t+``GRANT_LATENCY``. It counts the
pair's accepted requests from before cycle t and takes away all of those
grants. If fewer than ``OUTSTANDING`` remain, the request is accepted.
Otherwise it is dropped, and ``ERROR_FLAGS.REQUEST_OVERFLOW`` is set. So a
request that the ingress's own count would refuse is still accepted when a
grant of the pair reaches the pins in time. For example, with four requests
of input 7 for output 1 waiting and none of them granted by cycle t, a fifth
request in cycle t is accepted if input 7 gets a grant for output 1 in cycle
t+4, and dropped if the pair's next grant comes in cycle t+5.

Input 0 asks for the management unit with ``req_mgmt``, in any cycle,
independently of ``req_valid[0]``. At most one management request may wait for
its grant. The ingress may send the next ``req_mgmt`` from the cycle in which
``gnt_mgmt`` of the previous one is on the pins. A ``req_mgmt`` sent earlier
is dropped and sets ``ERROR_FLAGS.MGMT_REQUEST``. A request that arrives while
the unit still holds the previous command is kept and granted once the unit is
free. ``req_mgmt`` on any
other input does not exist.

Grants
~~~~~~

A data grant is one cycle of ``gnt_valid[i]`` with the output on
``gnt_port``. A management grant is one cycle of ``gnt_mgmt``, and
``gnt_valid[0]`` is 0 in that cycle. The slice keeps these rules:

- a grant answers an accepted request that has not been granted yet;
- with no other request in the slice, a request's grant is on the pins exactly
  ``GRANT_LATENCY`` cycles after it, and never earlier;
- an input gets at most one grant in any four consecutive cycles;
- an output gives at most one grant, data or reply, in any four consecutive
  cycles;
- an output grants only while it has a free slot for the cell, so its buffer
  never holds more than ``SLOTS`` cells (31 data cells on output 0);
- a disabled output gives no new data grant;
- the management unit is granted only while it holds no command.

Arbitration
~~~~~~~~~~~

Each output and the management unit (the five targets) picks one input per
cycle. An output serves its requests in round-robin order. An input that was
granted in one of the last three cycles is busy, and cannot be granted again.
When an output's round-robin choice is busy, or is claimed by another target,
the output places a claim on that input and reserves a slot for it. If it has
a second free slot, it also grants the first free input after its choice in
the same cycle. An input with claims is granted only by its claiming targets, oldest
claim first. An output holds one claim at a time, and serves its claim as soon
as the input is free and its claim is the oldest. A full output places no
claim, and disabling an output drops its claim and releases the slot.

The round-robin pointer of an output moves past an input only when the output
grants or claims it. While an input has a request waiting for output ``o``
and ``o`` is enabled and holds at least one egress credit in every cycle of
the wait, ``o`` grants that input within 600 cycles. A waiting ``req_mgmt``
is granted within 600 cycles once the management unit holds no command. The
bench asserts the bound for data requests, and the model of the scheduling
pipeline checks it at its reduced size.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===============================================  =====================================================================
case                                             outcome
===============================================  =====================================================================
two outputs, or an output and the management     One target wins by a rotating priority over the five targets, which
unit, pick the same free input in one cycle      moves past the winner each time a conflict is decided. The loser
                                                 tries again in the next cycle. The ingress must accept either order.
a request that finds ``OUTSTANDING`` requests    The pair's grants on the pins up to ``GRANT_LATENCY`` cycles after the
of its pair waiting                              request are counted first. If one of them leaves fewer than
                                                 ``OUTSTANDING`` waiting, the request is accepted, otherwise it is
                                                 dropped and flagged (section Request link).
a grant and a disable of the same output         A data grant of the output can be on the pins up to 4 cycles after
                                                 the command's fourth beat, and none later. Every data grant for the
                                                 output on the pins precedes the reply's first beat on output 0.
a management reply and a data grant on           The reply goes first. A data grant waits for the next four-cycle
output 0                                         opening of output 0.
a data request and a management request from     Both are served. They are granted in different cycles, at least four
input 0                                          cycles apart.
an egress credit when the slice holds            The credit is dropped and ``ERROR_FLAGS.EGRESS_CREDIT_OVERFLOW`` is
``EGRESS_CREDITS_MAX``                           set.
===============================================  =====================================================================

Data link and windows
~~~~~~~~~~~~~~~~~~~~~

A grant on the pins in cycle g opens a window of four cycles on the granted
input, g+``GRANT_LAG`` to g+``GRANT_LAG``\ +3. The ingress drives one beat in
each cycle of the window, in order. A correct cell has ``ing_valid`` at 1 in
all four beats, ``ing_sop`` at 1 only in the first and ``ing_eop`` at 1 only
in the last. The beats of a management grant carry a management command.

A cell with any other framing is dropped: its beats are not delivered, its
slot is freed, and ``DROPS[o]`` (``MGMT_DROPS`` for a command) counts it. A
beat with ``ing_valid`` at 1 outside every window is ignored and sets
``ERROR_FLAGS.STRAY_BEAT``. Windows of one input never overlap, because an
input gets at most one grant in four cycles.

Ingress credits
~~~~~~~~~~~~~~~

``ing_credit[i]`` pulses once for every window granted to input ``i``,
``CREDIT_LAG`` cycles after the grant was on the pins. The pulse comes whether
the cell was delivered, dropped for its framing, or taken by the management
unit, so it never depends on what the ingress sent. An ingress that counts
windows not yet acknowledged never sees more than three, and it may release a
cell's storage on the pulse. A pulse for a data grant and one for a
management grant on input 0 never fall in the same cycle.

Egress link
~~~~~~~~~~~

The egress gives one credit, a one-cycle pulse on ``egr_credit[o]``, for each
cell it has room for. The slice starts with no credits after reset. It holds
up to ``EGRESS_CREDITS_MAX`` credits per output, and spends one for each cell
it sends. A credit that arrives in the cycle in which a cell starts is added
after that cell's credit is spent, so it is dropped only when the count would
still exceed ``EGRESS_CREDITS_MAX``. A cell that waits only for an egress
credit starts on the pins 4 cycles after the credit. A credit arrives in the
cycle in which a cell starts when it is on the pins 4 cycles before the
cell's first beat. A cell is sent as four beats in consecutive cycles, with
``egr_valid`` at 1 in all of them, ``egr_sop`` in the first and ``egr_eop`` in
the last. ``egr_data`` carries the beats in the order they arrived, and
``egr_mgmt`` is 1 in all four beats of a management reply on output 0.
Between cells ``egr_valid`` is 0 and ``egr_data`` is undefined. Credits that
arrive while the output is idle are kept.

Cells leave an output in the order in which their grants were given. A cell
leaves no earlier than 11 cycles after its grant was on the pins. Cells leave
back to back while the output holds credits and stored cells.

Output enable
~~~~~~~~~~~~~

``CONTROL.OUTPUT_ENABLE[o]`` stops new data grants for output ``o`` when it is
0, and nothing else. Cells already granted are written and counted, stored
cells drain to the egress, requests keep waiting, and egress credits are
kept. Management replies on output 0 ignore its enable bit, so a command can
always re-enable output 0. Setting the bit again resumes grants.

Management
----------

Input 0 sends a command in the window of a management grant. The slice takes
in one command at a time. It executes it and writes a reply cell into output
0's buffer, where one slot is kept for replies. The reply leaves on output 0
with ``egr_mgmt`` set, in order with the data cells of output 0.

The reply takes the first opening of output 0 that is at least 6 cycles
after the command's fourth beat and finds the reply slot free. It is
ordered among output 0's cells as a data grant on the pins in the cycle of
that opening would be. The reply slot is free again from 2 cycles after the
previous reply's last beat. The unit holds a command from its
``gnt_mgmt``, so a waiting ``req_mgmt`` is granted no earlier than 11 cycles
after the reply's opening, or 6 cycles after the fourth beat of a dropped
command.

Command and reply cells
~~~~~~~~~~~~~~~~~~~~~~~

========  ===========  =================================================================
beat      bits         command
========  ===========  =================================================================
0         ``[63:56]``  opcode: ``0x01`` read, ``0x02`` write
0         ``[55:48]``  tag, returned in the reply
0         ``[7:0]``    register address
1         ``[31:0]``   write data
2, 3                   ignored
========  ===========  =================================================================

========  ===========  =================================================================
beat      bits         reply
========  ===========  =================================================================
0         ``[63:56]``  opcode of the command with bit 7 set (``0x81``, ``0x82``)
0         ``[55:48]``  tag of the command
0         ``[47:40]``  status: ``0x00`` done, ``0x01`` no such register, ``0x02`` unknown
                       opcode, ``0x03`` register is read-only
0         ``[7:0]``    register address of the command
1         ``[31:0]``   the register's value after the command (0 unless status is 0x00)
all       other bits   0
========  ===========  =================================================================

All bits of a command that the table does not name are ignored. A command
with a framing error is dropped without a reply and counted in
``MGMT_DROPS``.

Registers
~~~~~~~~~

Registers are 32 bits wide. Counters count from 0 after reset and wrap. A
write to a read-only register is refused with status ``0x03``.

A reply shows the registers as they stand 3 cycles after the command's
fourth beat, and a write takes effect in that cycle. An event shows in the
registers from the number of cycles after it is on the pins that the tables
give. ``PROTOCOL_ERRORS`` counts the cycles in which at least one flag event
shows, so events that show in the same cycle count once.

==========  ===================  ======  ==============  ================================================  ======================================
address     name                 access  reset           contents                                          shows an event from
==========  ===================  ======  ==============  ================================================  ======================================
``0x00``    ``ID``               RO      ``0x4D584241``  block identity
``0x01``    ``CONTROL``          RW      ``0x0000000F``  ``[3:0]`` ``OUTPUT_ENABLE``, one bit per output
``0x02``    ``SCRATCH``          RW      ``0x00000000``  free for software
``0x03``    ``ERROR_FLAGS``      RW1C    ``0x00000000``  sticky protocol errors, written 1 clears a bit    as its flags below
``0x04``    ``PROTOCOL_ERRORS``  RO      0               cycles in which at least one flag event shows     as the flags below
``0x08+o``  ``CELLS_IN[o]``      RO      0               data cells written into output ``o``'s buffer     6 cycles after the cell's fourth beat
``0x0C+o``  ``CELLS_OUT[o]``     RO      0               data cells sent on output ``o``                   4 cycles after its first egress beat
``0x10+o``  ``DROPS[o]``         RO      0               data cells for output ``o`` dropped for framing   6 cycles after the cell's fourth beat
``0x14``    ``MGMT_DROPS``       RO      0               management commands dropped for framing           3 cycles after the command's fourth beat
==========  ===================  ======  ==============  ================================================  ======================================

Replies count in neither ``CELLS_IN[0]`` nor ``CELLS_OUT[0]``. Other
addresses answer with status ``0x01``. When a command has several faults, an
unknown opcode (``0x02``) is reported first, then an unknown address
(``0x01``), then a write to a read-only register (``0x03``).

``ERROR_FLAGS`` bits:

===  ===========================  ====================================================  ============================================
bit  name                         raised when                                           shows from
===  ===========================  ====================================================  ============================================
0    ``REQUEST_OVERFLOW``         a request finds its counter at ``OUTSTANDING``        6 cycles after the request
1    ``MGMT_REQUEST``             ``req_mgmt`` arrives while one is already waiting     5 cycles after the ``req_mgmt``
2    ``STRAY_BEAT``               ``ing_valid`` is 1 outside every window               3 cycles after the beat
3    ``EGRESS_CREDIT_OVERFLOW``   an egress credit arrives at ``EGRESS_CREDITS_MAX``    4 cycles after the credit
4    ``FRAMING``                  a data cell or command is dropped for its framing     6 cycles after a data cell's fourth beat, 3
                                                                                        after a command's
===  ===========================  ====================================================  ============================================

A write sets ``CONTROL`` and ``SCRATCH`` from bits ``[31:0]`` of beat 1, with
unused bits of ``CONTROL`` read as 0. A write to ``ERROR_FLAGS`` clears the
bits that are 1 in the write data, and a flag event that shows in the cycle
in which the write takes effect stays set.

Reset and ready
---------------

``rst_n`` is asynchronous at the pin and is synchronized to ``clk`` inside the
slice. It must stay low for at least ``RESET_CYCLES`` cycles of a running
``clk``, which gives every register at least two reset edges. Shorter pulses
may be ignored or may reset the slice.

``ing_ready`` and ``egr_ready`` follow ``rst_n`` at fixed distances. Take
edge f as the first rising edge of ``clk`` at which ``rst_n`` is 0, and edge r
as the first one after it at which ``rst_n`` is 1 again. A change of
``rst_n`` inside the setup time of an edge may be taken at the next edge
instead. The ready signals are 0 from cycle f+2 and are 1 again from cycle
r+2+``READY_DELAY``, because the two synchronizer stages come first. In test
mode the synchronizer is bypassed and the edges are those of ``scan_clk``, so
ready is 0 from cycle f and 1 again from cycle r+``READY_DELAY``. With the
shortest reset, ready is low for ``RESET_CYCLES`` + ``READY_DELAY`` cycles
in either mode.

While a ready signal is low the slice ignores every input behind it:
requests, management requests and beats behind ``ing_ready``, and egress
credits behind ``egr_ready``. No port accepts a transfer while the logic
behind it is in reset.

A reset of the slice alone, while its neighbours run, does the following:

- every waiting request, claim, grant not yet used, stored cell and egress
  credit is lost, and the counters and ``ERROR_FLAGS`` clear;
- cells being sent on an egress link stop, possibly in mid-cell; the egress
  drops a cell whose last beat it has not seen when ``egr_ready`` falls;
- ``ing_credit`` pulses for windows granted before the reset are not sent if
  they fall due after the cycle in which ready falls;
- in the cycle in which ready falls, grants, ``ing_credit`` pulses and egress
  beats may still come from the state before the reset, and the neighbours
  ignore them. From the next cycle until ready rises, ``gnt_valid``,
  ``gnt_mgmt``, ``ing_credit`` and ``egr_valid`` are 0.

The neighbours must react to ``ing_ready`` or ``egr_ready`` at 0 within
``NEIGHBOUR_RESPONSE`` cycles. An ingress then drops all its requests, grants
and credit counts for the slice and sends nothing until ``ing_ready`` is 1
again. An egress drops its credit state and, once ``egr_ready`` is 1, gives
its credits again. Ready stays low for at least twelve cycles. A transfer
that a neighbour launched before it acted on the low ready reaches the
slice's logic at most seven cycles after ready fell (one register stage in
the neighbour, ``NEIGHBOUR_RESPONSE``, its output register and the slice's
input register), so it always meets ready at 0 and is dropped. A request or
credit sent in the first cycle with ready at 1 is accepted.

Test mode
---------

In scan shift mode ``test_mode`` and ``scan_en`` are 1 and every register but
the reset synchronizer's runs on ``scan_clk``. The 32 scan chains run from
``scan_in[k]`` to ``scan_out[k]`` and hold at most 600 flip-flops each. ASAP7
scan flip-flops have only an inverted output, so the value shifted out may be
inverted. The SRAMs are neither read nor written while ``scan_en`` is 1.
