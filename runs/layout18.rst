Layout-18, the first release layout
===================================

Layout-18 is the layout that ``make signoff`` built from a clean checkout
of commit dbcff4d, with ``FLOW_CORES=8``. Its inputs are the frozen RTL,
the floorplan with the spread outputs, port buffers, the SRAM grid with its
M8 straps moved, the hold ECO with padding, and the flow's clock tree. A second build in another work tree gave the same
``6_final.def`` and ``6_final.v`` byte for byte, so the flow repeats at a
pinned thread count. Only the GDS differs, in its time stamps. Layout-19,
with a changed global route, replaced it as the release layout.

.. image:: route_layout18.png
   :width: 100%

The picture is the routed layout (``make flow-picture
FLOW_REPORT_STAGE=6_final``, reduced to 1,000 pixels). The SRAM pairs sit
on the south edge, with outputs 1 and 2 moved outward around the
scheduling unit.

Flow
----

===================================  =========================================
step                                 result
===================================  =========================================
global route                         79 tracks over the adjusted capacity on
                                     79 edges, all with free tracks
detailed route                       0 violations, 0 antenna violations
ECO after the route                  542 hold buffers, 1,140 nets routed
                                     again, hold -1.57 to +10.74 ps, setup
                                     +32.86 ps before and after (flow's
                                     extraction)
cells                                60,887 placed, 44,376 logic cells,
                                     8,856.7 um2, 49.4% utilization
wire                                 824,599 um, 825,153 vias
===================================  =========================================

Project checks
--------------

``make signoff`` ran ``checks views pin-order fourstate scanshift`` first.
All passed. From their logs:

.. code-block:: text

   clock_layers PASS 0 exceptions on 51 nets
   padding PASS 0 exceptions
   reserved_tracks PASS 0 exceptions
   CHECK rules PASS
   CHECK floorplan PASS
   vt_share PASS SLVT 2325 of 60887 cells, 3.82% (at most 32%)
   insertion PASS ss: 326.7 ps (at most 350)
   skew PASS ss: 52.1 ps (at most 80)
   insertion PASS ff: 199.3 ps (at most 350)
   skew PASS ff: 38.9 ps (at most 80)
   insertion PASS tt: 244.6 ps (at most 350)
   skew PASS tt: 41.8 ps (at most 80)
   ports PASS 5082 pins alike in the LEF, the netlist and both models
   corners PASS 560 of 560 outputs timed from the clock, 0 of them not faster at fast, least ratio of earliest times 1.42
   CHECK views PASS
   FOURSTATE PASS: no unknown control output in 400 cycles after reset (exit 0, 0.6 s, build/fourstate/netlist/sim.log)
   SCAN PASS: 32 chains, longest 334 flops, pattern of 366 bits

The clock tree figures are on the flow's SPEF of the final layout. The
pin order went to ``build/flow/pin_order.csv``, committed as
``doc/pin_order.csv``.

Sign-off
--------

The whole sign-off run of ``make signoff`` started right after the
project's checks, with ``patience = 6``. Every check that does not wait on
the timing audit or on the end of the run passed within 17 minutes. The
four audit checks, and goals and record, which are judged at the end, had
no verdict when the run was stopped (Timing audit, below).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 577 s
   PASS  electrical   13 of 13 items passed, 578 s
   PASS  corners      11 of 11 items passed, 580 s
   PASS  slack        36 of 36 items passed, 580 s
   PASS  routing      6 of 6 items passed, 713 s
   PASS  gatesim      22 of 22 items passed, 738 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  power        3 of 3 items passed, 881 s
   PASS  ir           2 of 2 items passed, 996 s

A run of ``--only design,size,placement,bench,routing,slack,power
--record`` on the same layout wrote the figures below to
``runs/signoff.csv``, which held layout-13's until then:

==================  ========  ========  ========
slack, ps           SS        TT        FF
==================  ========  ========  ========
setup, func         +39.4     +233.2    +266.5
hold, func          +15.9     +18.1     +9.8
setup, shift        +5,402.8  +5,550.5  +5,634.9
hold, shift         +9.9      +13.8     +5.7
==================  ========  ========  ========

===========================  ==================================
figure                       value
===========================  ==================================
power at TT                  78.2 mW (57.1 mW in the SRAMs)
static drop                  1.86% on VDD, 1.58% on VSS
DRC                          32,260 markers, all of classes a
                             stock block has
router violations            0
===========================  ==================================

The DRC markers are those of the kit's cells and vias that any ASAP7 block
shows (``V5.M6.AUX.2`` 12,666, ``V4.M5.AUX.2`` 6,146 and ``M1.S.2`` 2,903
the largest), which sign-off's drc check accepts.

Goals and record had no verdict in the whole runs. On the layout that
``make signoff`` rebuilt at commit fba382a, the same as layout-18 byte for
byte in ``6_final.def``, ``6_final.v`` and ``6_final.spef``, a run of
``--only design,size,placement,bench,routing,slack,power,goals,record``
judged them:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       11 of 11 items passed, 0 s
   figures: bench_sustained_pct=100 synth_cells=44613 die_area_um2=23649 core_area_um2=21918
      cell_area_um2=8856.7 wire_length_um=8.246e+05 power_mw=78.247 period_ns=1
      setup_slack_ns=0.039397 hold_slack_ns=0.005674

Timing audit
------------

The sdc, constrained, exceptions and clocks checks wait on the timing audit
at SS, one OpenROAD run per mode with one thread. The audit writes a row to
its table for each port before each search, in 4 kB blocks, so the rows
give its progress. It goes through all 5,082 ports twice, in two passes
whose rows begin with ``before-`` and ``after-``. The 560 outputs take
milliseconds each, and each input takes seconds.

=========================  ==========  ==========  ==========  ==========
audit at SS                func        shift       func        shift
                           (make)      (make)      (release)   (release)
=========================  ==========  ==========  ==========  ==========
started                    20:55       20:55       21:53       21:54
first pass, ports done     5,077       5,078       4,936       4,465
second pass, ports done    1,154       508         0           0
stopped                    01:14       01:14       01:14       01:14
=========================  ==========  ==========  ==========  ==========

Over windows of 4 to 26 minutes the inputs took 2.2 to 4.3 s each, 3 s on
average, with both sign-off runs and their four audits side by side on 15
cores. The first pass took about 3 h 40 min in the functional mode and
4 h 10 min in shift, including 7 minutes of setup. The second pass of func
had done its 560 outputs and about 600 inputs in 35 minutes. With a second pass of the same length, a mode
needs over 7 hours, beyond the 6 hours that ``patience = 6`` allows. The
estimate of 250 minutes a mode in Cost
of the timing audit at SS on layout-13 counted one pass only.

Both runs were stopped, the one from ``make signoff`` in its second pass and
the release run in its first, so neither printed a verdict.
``patience`` is now 8, which allows 8 hours.

A third whole run, from ``make signoff`` in a clean checkout of commit
fba382a, had the machine to itself. Its flow rebuilt ``6_final.def``,
``6_final.v`` and ``6_final.spef`` the same as layout-18 byte for byte. The
checks outside the audit passed again, as in the first table. The only
other runs beside it were the project's clock tree check, its self-test
and the short run for goals and record above, for about 15 minutes in all.

=========================  ==========  ==========
audit at SS, third run     func        shift
=========================  ==========  ==========
set up                     02:03       02:03
first pass ended           05:31       05:56
first pass, duration       3 h 28 min  3 h 53 min
second pass, ports done         1,453         861
stopped                         06:17       06:17
=========================  ==========  ==========

Over windows of 30 minutes its inputs took 2.3 to 3.3 s each in func and
2.6 to 3.5 s in shift, 2.7 s and 3.0 s on average. A mode therefore needs
about 7 and 7.8 hours, and the whole run, with the flow and the project's
checks ahead of it, about 8 hours. Runs on the build machine end within
8 hours, so this run was stopped too, and the four rows stay in
``signoff/pending`` with these figures.

A fourth whole run, from ``make signoff`` in a clean checkout of commit
6ae24cf, rebuilt ``6_final.def``, ``6_final.v`` and ``6_final.spef`` byte
for byte again, in 6 minutes from synthesis to GDS. Its project checks
passed with the same figures as before, among them::

   padding INFO 26224 cells of 67 masters with five or more signal pins (clock pins counted), site 0.054 um
   padding PASS 0 exceptions
   utilization PASS 45.82% with padding at floorplan; the core is +0.4% against 21830.7 um2 for 46% (tolerance 5%)
   aspect_ratio PASS core 4.97:1, -0.6% from 5:1 (tolerance 10%)
   clock_slew INFO ss: 48.7 ps at g_output[2].u_output.u_sram_high.u_macro/wclk
   clock_slew INFO ff: 27.8 ps at g_output[2].u_output.u_sram_high.u_macro/wclk
   clock_slew PASS tt: 35.1 ps at g_output[2].u_output.u_sram_high.u_macro/wclk (at most 60)

The sign-off command gave a verdict in every check outside the timing audit
within 11 minutes, as listed below in full. Mutants caught 28 of
the 30 drawn over all modules and 19 of the 20 in control logic, with one
more proved equivalent.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  macros       7 of 7 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  crossings    3 of 3 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 401 s
   PASS  corners      11 of 11 items passed, 402 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  routing      6 of 6 items passed, 516 s
   PASS  gatesim      22 of 22 items passed, 524 s
   PASS  power        3 of 3 items passed, 550 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  ir           2 of 2 items passed, 651 s

The audit set up both modes by 07:05, had the machine to itself apart
from the search time runs in Cost of the timing audit at SS on layout-13
(about 25 minutes on four cores) and one landing run, and was stopped at
11:32 in its second pass. The pass ends are read from the row counts,
which were logged every 5 minutes.

=========================  ==========  ==========
audit at SS, fourth run    func        shift
=========================  ==========  ==========
set up                     07:05       07:05
first pass ended           10:33       11:03
first pass, duration       3 h 28 min  3 h 58 min
second pass, ports done         1,796       1,074
stopped                         11:32       11:32
=========================  ==========  ==========

The first passes took as long as in the third run, so the figures for a
whole run stand, and the four rows stay in ``signoff/pending``.

What the project has in their place is narrower. ``make check-clock-tree``
judges insertion, skew, the clock-pin slew at TT and the port registers'
offsets from the mean arrival on the final SPEF, and the early run below
judges sdc, constrained and exceptions with ideal clocks. The port budgets
with propagated clocks are judged by nothing but the audit.

The clock tree check gained the slew and the offsets after the release
runs. On the same ``6_final.def`` and ``6_final.spef``, rebuilt at commit
fba382a byte for byte, it gave::

   clock_slew PASS tt: 35.1 ps at g_output[2].u_output.u_sram_high.u_macro/wclk (at most 60)
   port_offset PASS ss: 4982 port registers, -9.1 ps at g_slice[41].u_slice.stray_beat$_SDFF_PP0_/CLK
      to +19.5 ps at g_output[3].u_output.near_partial_q[32]$_DFF_P_/CLK from the register mean of 299.6 ps (within 30)
   port_offset PASS tt: 4982 port registers, -7.6 ps ... to +18.6 ps ... from the register mean of 221.0 ps (within 30)
   port_offset PASS ff: 4982 port registers, -8.9 ps ... to +18.7 ps ... from the register mean of 177.1 ps (within 30)

A port register is one that captures from a data input or launches to an
output, found by a fan-out and fan-in search from the ports. The clock,
scan clock, test mode, scan enable and reset pins are left out. The mean is
over all register clock pins without the SRAMs'. Sign-off's clocks check
allows ASAP7 port registers 5% of the period or 30 ps, and the project's
check takes the tighter 30 ps. Its slew limit, 60 ps at TT, is that check's
too.

An early run on the final DEF (``signoff run signoff/marsala_xbar.toml
--early .../6_final.def``), which times with ideal clocks and no
parasitics, passed the three audit checks that it judges in six minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  constrained  19 of 19 items passed, 358 s
   PASS  sdc          21 of 21 items passed, 362 s
   figures: timed_endpoints=44955 exceptions=8 excepted_endpoints=4 max_delays_ns=1

The clocks check needs the built tree and is not part of an early run.

The landing run on the commit after these records failed the placed-design
check, which found the supply pins of all 511 port buffers open in the
placed DEF::

   supply_pins FAIL 1022 of 107206 supply pins unconnected port_buffer_egr_credit_0/VDD, ...

The buffers are created after the grid's global connection, and a later
stage connected them, so the routed layout and its LVS were right. The
port buffer script now connects them itself. The flow then ran again from
placement and gave the same ``6_final.def`` and ``6_final.v`` as layout-18,
byte for byte, and the check passed::

   supply_pins PASS 0 of 107206 supply pins unconnected
