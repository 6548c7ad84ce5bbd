Layout-19, release 1.0
======================

Layout-19 is the layout that ``make signoff`` built from a clean checkout
of commit 2cc12ed, with ``FLOW_CORES=8``. It starts from layout-18's
synthesized netlist, floorplan, placement and clock tree, the same
``4_cts.def`` byte for byte, and differs in the global route's settings.
The repairs after that route and the hold ECO therefore give a final
netlist of their own. A build of the same commit in another work tree gave
the same ``6_final.def`` byte for byte.

.. image:: route_release.png
   :width: 100%

The picture is the routed layout (``make flow-picture
FLOW_REPORT_STAGE=6_final``, reduced to 1,000 pixels).

Global route overflow
---------------------

Layout-18 started detailed routing from a global route with overflow. Its
first route ended with 79 tracks over the adjusted capacity, and the
incremental routes after the design repair and the setup repair raised that
to 214 and then 244.
Detailed routing left no violation, since every one of those edges still
had free tracks, but the plan asks for no overflow at the route that
detailed routing follows.

The overflowing edges of layout-18 ran in columns at the outer edges of the
SRAM pairs of outputs 1, 2 and 3 (x 85 to 100 um, 230 to 240 um and 275 to
280 um), from the SRAM tops at y 30 um up to the north band. They were
horizontal edges on M2, M4 and M6 alike (28, 25 and 24 after the first
route). By ``scripts/guide_crossings.py`` on layout-18's route guides,
1,381 guides on M2, M4 and M6 cross x = 95 um above the SRAM tops, against
967 at x = 165 um near the middle of the row. The nets on the overflowing
edges join unnamed gates, among which the mux groups' OR-AND and wide AND
cells (OA332, OA22, AND5) hold most of the pins, and the slices' wires down
to them. They have to pass over the SRAM columns, where the SRAMs block M1
to M4 below y 30 um.

The flow held back a tenth of M4 over the whole core, for the SRAM pins in
the channels. No standard cell has a pin on M4, so elsewhere that tenth
served nothing. The route after the repairs was incremental, and an
incremental route negotiates only around the nets that it touches. Two
changes follow from that.

* M4 keeps its tenth inside each SRAM pair's outline alone, set by query
  of the SRAM instances (``flow/global_route_pre.tcl``).
* After the design and setup repairs and their incremental routes, the
  whole design is routed afresh with the flow's congestion settings, and
  detailed routing follows that route (``flow/global_route_post.tcl``).

Each trial below rebuilt layout-18's placement and clock tree, the same
``4_cts.def`` byte for byte, and ran the global route stage. Overflow is
in tracks over the adjusted capacity. Setup and hold are the worst slack
at SS on the global route's wires, in ps, at the end of the stage.

=====  ========================================  ======  ======  ======  ==========
trial  settings                                  first   after   final   setup /
                                                 route   repair  route   hold
=====  ========================================  ======  ======  ======  ==========
18     layout-18 (M4 10% everywhere, M5 to M7    79      244     244     +25.4 /
       5%, incremental route after repair)                               -2.0
a      M5 to M7 at 0%                            105     207     207     +17.7 /
                                                                         +5.1
b      M4 10% in the SRAM pairs alone, 0%        11      205     205     +26.7 /
       elsewhere                                                         -1.8
c      b, and a fresh route after the repair     11      205     27      +21.8 /
                                                                         -1.5
d      c, with 60 congestion rounds in place     11      205     27      +21.8 /
       of 30                                                             -1.5
e      c, with M6 at 0%                          21      69      28      +13.8 /
                                                                         -8.5
f      c, with M4 at 5% outside the SRAM pairs   40      282     89      +17.1 /
                                                                         +5.0
g      c, with the fresh route not weighted      11      205     19      -14.0 /
       by slack                                                          -4.9
=====  ========================================  ======  ======  ======  ==========

Trial c is layout-19. In trial d the router stopped at its 26th round, as
it does with 30, since its rounds had stopped gaining. Trial a moved the
overflow from M6 to M2 and M4 (54 and 49 tracks after the first route), and
trial e from M6 to M2 and M3 (24 and 4 at the end), rather than removing
it. Trial g came closest but lost 36 ps of setup. The paths behind that
loss were not read.

The 27 tracks left lie on 27 edges, all with free tracks, 11 on M2, 2 on
M3 and 14 on M6. Twenty are in two columns at the outer edges of the SRAM
pairs of outputs 1 and 2, where the hot columns of layout-18 were. Fourteen
of them lie at x 94.1 to 95.2 um, from y 35 to 63 um, over a VSS stripe on
M5 (x 94.55 to 94.67 um in the routed database) with its stacks down to the
M2 rails, and six at x 236.6 to 240 um, from y 30 to 48 um. Five more lie
at x 97.5 to 98.6 um, the west edge of output 1's pair, one beside the SRAM
and four in the north band, and one each at x 142.5 um and at x 277 um,
the west edge of output 3's pair.

Most of these edges sit on the core's M5 straps. ``scripts/overflow_straps.py``
reads the congestion report of the route that detailed routing follows and
the M5 stripes of the final DEF, and finds an M5 strap in the gcell of 20 of
the 27 edges, where the share of such gcells in the same rows would give 4.9.
On layout-18 it found one at 182 of 205 edges, against 38.0::

   scripts/overflow_straps.py .../reports/.../congestion_post_repair.rpt .../results/.../6_final.def

Each strap joins the M2 rails through a stack at every rail, whose M3 and M4
pads (0.104 by 0.024 um on M4) take horizontal M4 tracks in that gcell, and
the stacks up to the M8 straps take M6 tracks where the two cross. Where
the demand over the SRAM columns is near the capacity, the gcells with a
strap tip over first.

Another attempt put the stacks' M3 and M4 pads on the routing grid
(``-ongrid {M3 M4}`` on the M2 to M5 connection). That raised the global
route's capacity by 0.5% (3,526,593 to 3,545,314 tracks), but the changed grid
also moved the placement and the clock tree, and the route that detailed
routing follows still had 24 tracks over, with setup at -10.3 ps on the
global route's wires and +23.5 ps after the ECO against +34.2. It was not
taken.

A further attempt moved the core's M5 straps east by four M7 periods
(1.024 um, ``m5_center`` in ``flow/pdn.tcl``), the one shift by whole
periods that takes every strap out of the gcells beside the 27 edges. It
did worse at the global route. The changed grid changed the
routability-driven placement as well, and 47,400 of the 50,086 placed
cells moved, by 4.8 um on average. The first route then had 348 tracks
over, 280 of them in the columns of output 3's SRAM pair (x 270 to 290 um),
and the route that detailed routing would follow had 105, with setup at
+13.1 ps and hold at -5.4 ps on the global route's wires. It was not taken.
Both grid changes show that the placement follows any change to the grid,
so a strap moved for one route's hot columns does not keep them. Removing
the rest would take more horizontal room over the SRAM columns, a change
to the floorplan, and the overflow stays open with the figure of 27
tracks.

Flow
----

===================================  =========================================
step                                 result
===================================  =========================================
global route                         11 tracks over the adjusted capacity
                                     after the first route, 27 on 27 edges
                                     after the fresh route, all with free
                                     tracks
detailed route                       0 violations, 0 antenna violations
ECO after the route                  1,114 hold buffers, 2,319 nets routed
                                     again, hold -1.80 to +11.32 ps, setup
                                     +34.22 ps before and after (flow's
                                     extraction)
cells                                61,593 placed, 44,376 logic cells,
                                     8,901.2 um2, 49.6% utilization
wire                                 827,611 um, 831,014 vias
===================================  =========================================

Before the ECO, three endpoints were under 0 ps of hold. The ECO repairs
to a margin of 5 ps, which sign-off's own extraction needs, and that took
1,114 hold buffers where layout-18 took 542. Each buffer drives an endpoint
of its own, and 819 of them are the slices' ``beat_data`` registers behind
the data inputs, most in slices 48 to 63, against 325 on layout-18.

To see why, the route stage of both layouts was run again with a copy of
``flow/eco.tcl`` that wrote every endpoint's hold slack after the ECO's
first extraction and then stopped. Both reproduced their ECO's starting
slacks (-1.57 and -1.80 ps). The repair does not stop at its margin. On
layout-19 it buffered endpoints from -1.8 to +17.3 ps at FF, with a median
of 13.8 ps, and which endpoints in that band it picks is the repair's own
choice, not traced further. The fresh route after the repairs gave the
slices' input paths shorter wires, so the ``beat_data`` inputs came to the
ECO with less hold slack, and about twice as many endpoints lay in the band.

==========================================  ==========  ==========
before the ECO, flow's extraction           layout-18   layout-19
==========================================  ==========  ==========
endpoints under 5 ps of hold                2           3
endpoints under 15 ps of hold               790         1,406
median hold slack at ``beat_data`` D, ps    23.8        18.0
hold buffers of the ECO                     542         1,114
==========================================  ==========  ==========

Setup stayed at +34.22 ps through the ECO on the flow's extraction.

Project checks
--------------

``make signoff`` ran ``checks views pin-order fourstate scanshift`` first.
All passed. From their logs:

.. code-block:: text

   clock_layers PASS 0 exceptions on 51 nets
   padding INFO 26223 cells of 65 masters with five or more signal pins (clock pins counted), site 0.054 um
   padding PASS 0 exceptions
   reserved_tracks PASS 0 exceptions
   CHECK rules PASS
   utilization PASS 45.82% with padding at floorplan; the core is +0.4% against 21830.7 um2 for 46% (tolerance 5%)
   aspect_ratio PASS core 4.97:1, -0.6% from 5:1 (tolerance 10%)
   CHECK floorplan PASS
   vt_share PASS SLVT 1666 of 61593 cells, 2.70% (at most 32%)
   insertion PASS ss: 328.7 ps (at most 350)
   skew PASS ss: 54.7 ps (at most 80)
   insertion PASS ff: 200.6 ps (at most 350)
   skew PASS ff: 40.6 ps (at most 80)
   insertion PASS tt: 246.2 ps (at most 350)
   skew PASS tt: 43.8 ps (at most 80)
   clock_slew INFO ss: 48.7 ps at g_output[2].u_output.u_sram_high.u_macro/wclk
   clock_slew INFO ff: 27.8 ps at g_output[2].u_output.u_sram_high.u_macro/wclk
   clock_slew PASS tt: 35.1 ps at g_output[2].u_output.u_sram_high.u_macro/wclk (at most 60)
   port_offset PASS ss: 4982 port registers, -8.0 ps at g_slice[41].u_slice.stray_beat$_SDFF_PP0_/CLK
      to +21.9 ps at g_output[3].u_output.near_partial_q[32]$_DFF_P_/CLK from the register mean of 299.3 ps (within 30)
   port_offset PASS tt: 4982 port registers, -6.8 ps ... to +20.5 ps ... from the register mean of 220.8 ps (within 30)
   port_offset PASS ff: 4982 port registers, -7.7 ps ... to +20.3 ps ... from the register mean of 176.9 ps (within 30)
   ports PASS 5082 pins alike in the LEF, the netlist and both models
   corners PASS 560 of 560 outputs timed from the clock, 0 of them not faster at fast, least ratio of earliest times 1.40
   CHECK views PASS
   FOURSTATE PASS: no unknown control output in 400 cycles after reset (exit 0, 0.6 s, build/fourstate/netlist/sim.log)
   SCAN PASS: 32 chains, longest 334 flops, pattern of 366 bits

The clock tree figures are on the flow's SPEF of the final layout. The pin
order that ``make pin-order`` wrote is the same as layout-18's, line for
line, so ``doc/pin_order.csv`` stands.

Clock tree check with the functional driver
-------------------------------------------

The clock tree check above timed ``clk`` from an ideal edge and left
``scan_clk`` free. With ``scan_clk`` unknown the timer takes the clock mux's
slowest conditional arc, about 20 ps later at SS than its arc with
``scan_clk`` at 0, and an ideal edge misses the 48 um wire from the pin to
the first buffers, where a ``BUFx4`` driver adds about 20 ps. The two nearly
cancel at the latest sink but not at the reset synchronizer, which is
clocked ahead of the mux and was the earliest sink, so skew read high. The
check now drives ``clk`` with a ``BUFx4_ASAP7_75t_L`` and holds
``scan_clk`` at 0, as the functional SDC does. On the same DEF and SPEF
of layout-19 it gives::

   insertion PASS ss: 328.9 ps (at most 350)
   skew PASS ss: 38.7 ps (at most 80)
   insertion PASS ff: 201.8 ps (at most 350)
   skew PASS ff: 33.6 ps (at most 80)
   insertion PASS tt: 247.1 ps (at most 350)
   skew PASS tt: 32.9 ps (at most 80)
   clock_slew PASS tt: 35.1 ps at g_output[2].u_output.u_sram_high.u_macro/wclk (at most 60)
   port_offset PASS ss: 4982 port registers, -8.0 ps ... to +21.9 ps ... from the register mean of 299.4 ps (within 30)
   port_offset PASS tt: 4982 port registers, -6.8 ps ... to +20.5 ps ... from the register mean of 221.7 ps (within 30)
   port_offset PASS ff: 4982 port registers, -7.7 ps ... to +20.3 ps ... from the register mean of 178.1 ps (within 30)
   CHECK clock_tree PASS

=========================  ============  ============
at SS, layout-19           before        after
=========================  ============  ============
insertion                  328.7 ps      328.9 ps
skew                       54.7 ps       38.7 ps
earliest sink              274.1 ps      290.1 ps
reset synchronizer         274.1 ps      294.2 ps
register mean              299.3 ps      299.4 ps
=========================  ============  ============

The earliest sink at SS is now ``u_sched.count_q[733]``, and the reset
synchronizer stays the earliest at FF. The check's self-test passed its
49 cases again.

Sign-off
--------

The whole sign-off run of ``make signoff`` gave a verdict in every check
outside the timing audit within 18 minutes. Goals and record, which a
whole run judges at its end, had none, since the run was ended in the audit
(Timing audit, below).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  crossings    3 of 3 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 515 s
   PASS  electrical   13 of 13 items passed, 515 s
   PASS  slack        36 of 36 items passed, 517 s
   PASS  corners      11 of 11 items passed, 517 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  gatesim      22 of 22 items passed, 674 s
   PASS  drc          3 of 3 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  power        3 of 3 items passed, 944 s
   PASS  ir           2 of 2 items passed, 1071 s

Mutants caught 28 of the 30 drawn over all modules and 19 of the 20 in
control logic, as on layout-18, with the same survivors 0, 9 and 101.

A run of ``--only design,size,placement,bench,routing,slack,power,ir,goals,record
--record`` on the same layout and commit wrote the figures below to
``runs/signoff.csv``. Its routing check ended in an error, because the
machine ran out of memory (Timing audit, below), and the whole run's routing
verdict above stands.

==================  ========  ========  ========
slack, ps           SS        TT        FF
==================  ========  ========  ========
setup, func         +40.1     +226.3    +257.6
hold, func          +13.9     +18.2     +10.4
setup, shift        +5,393.9  +5,540.9  +5,623.6
hold, shift         +8.2      +13.4     +6.4
==================  ========  ========  ========

Each figure is the worst of the register and the output checks. Against
layout-18, setup at SS gained 0.7 ps and the worst hold 0.7 ps.

===========================  ==================================
figure                       value
===========================  ==================================
power at TT                  78.2 mW (57.1 mW in the SRAMs)
static drop                  1.86% on VDD, 1.58% on VSS
DRC                          32,477 markers, all of classes a
                             stock block has
router violations            0
===========================  ==================================

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       10 figures were written to runs/signoff.csv, not compared
   figures: bench_sustained_pct=100 ... synth_cells=44613 logic_cells=44376 ... die_area_um2=23649
      ... core_area_um2=21918 ... placed_cells=61593 cell_area_um2=8901.2 ... utilisation_pct=49.622
      wire_length_um=8.2761e+05 ... power_mw=78.202 ... ir_drop_pct=1.8624 ... setup_slack_ns=0.040108
      hold_slack_ns=0.006398

Timing audit
------------

The whole run of ``make signoff`` started the audit of both modes at about
15:28 and printed its last verdict outside it, for ir, at 15:38. A release
run (``--release``) and the ``--record`` run above were started beside it
at 15:39, and the three together ran out of the machine's 47 GB. The kernel
ended the release run at 15:44 and the whole run at 15:46, so neither
printed a verdict, and the audit processes left behind were then ended.
The record run finished, with its routing error.

An early run on the final DEF (``signoff run signoff/marsala_xbar.toml
--early .../6_final.def``), which times with ideal clocks and no
parasitics, passed the three audit checks that it judges:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 250 s
   PASS  sdc          21 of 21 items passed, 254 s
   figures: timed_endpoints=44955 exceptions=8 excepted_endpoints=4 max_delays_ns=1

The project's clock tree check stands in for the clocks check, except for
the port budgets with propagated clocks, as on layout-18.

The release run was then started again alone, at 16:06, on the same
layout and commit. It passed every check outside the audit again, the last
of them ir after 795 s, and set up the audit of both modes by 16:19. It
was stopped at 18:36 in the first pass, with the rows below in the audit's
tables, so it printed no verdict. At that rate a first pass takes about
3 h 35 min in func and 3 h 55 min in shift, as on layout-18.

=========================  ============  ============
release run, audit at SS   func          shift
=========================  ============  ============
set up                     16:19         16:19
first pass, ports done     about 3,200   about 2,940
second pass, ports done    0             0
stopped                    18:36         18:36
=========================  ============  ============

Ports done are half the table's ``before-`` rows, which a full first pass
of layout-18 left at 10,157 for the 5,082 ports. Release 1.0 is declared on
this layout with the open items that the README lists.

A whole run on the machine alone
--------------------------------

A fifth whole run, ``signoff run signoff/marsala_xbar.toml`` on layout-19's
build from commit 2cc12ed and the configuration of commit 33def66, started
at 19:07 with nothing else of weight on the machine. Its two audit
processes were held to a core each from about 20:35, so that other work could
not slow them. Every check outside the audit gave its verdict within
668 s, the same 23 passes and 3 N/A as before, and the audit of both modes
was set up by 19:18.

=========================  ============  ============
fifth run, audit at SS     func          shift
=========================  ============  ============
set up                     19:18         19:18
first pass ended           about 22:45   about 23:05
first pass                 3 h 27 min    3 h 47 min
second pass at 23:27       3,130 rows    1,825 rows
second pass at 01:27       8,006 rows    6,212 rows
second pass at 02:07       9,502 rows    7,486 rows
rows per minute, last 40   37.4          31.9
expected end               about 02:25   about 03:31
=========================  ============  ============

The times come from the tables' row counts, read every 5 minutes. A full
pass has 10,157 rows in func and 10,159 in shift. The run was stopped
at about 02:08, 7 hours after it started, so it has no verdict.
The second passes ran slower than the first, and at the last 40 minutes'
rates the shift audit would have ended at about 03:31, 8 h 19 min after its
OpenROAD process started at 19:12. ``patience = 8`` gives that process
8 hours, so even a run that nothing stopped would have ended in a time-out
in shift. ``patience`` is now 10, which gives 10 hours, about 20% over the
expected length. At its rates the func audit would have ended at about
02:25, 7 h 13 min after its start. A whole run then needs about 8 h 25 min, longer than a
run on the build machine may last.
