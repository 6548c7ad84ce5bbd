Cost of the timing audit at SS on layout-13
===========================================

The slice has 4,522 inputs and 560 outputs. Sign-off's timing audit goes
through them one at a time in one OpenROAD run per mode at SS, and
four checks (sdc, constrained, exceptions and clocks) wait on it. In the
second whole sign-off run (Second whole sign-off run, to its verdict, in
the run records) both audits were stopped at the time-out::

   ERROR sdc   error run: openroad had not finished after 180 minutes (patience = 3 triples
               every time-out); see .../timing/func/SS/audit.log

That record also says that the audit then stayed on ``ing_data[569]`` for
more than half an hour, and suspected the clock mux ahead of the reference
register. The measurements below show neither. The audit was still moving
when it was stopped, ``ing_data[569]`` costs what its neighbours cost, and
the whole audit simply needs more than 180 minutes on this design.

How it was measured
-------------------

All figures come from separate OpenROAD runs with one thread, on
copies of the layout-13 files that the second run judged: ``6_final.def``
with the ASAP7 LEFs, the LVT and SLVT Liberty at SS, ``fakeregfile_64x64``'s
Liberty, and sign-off's own extraction of that run (``SS.spef``). The
committed SDC of each mode was sourced from the project's root with
``::clock_tree_built`` set, as sign-off does. The functional run gave a
setup slack of +47.98 ps from ``u_sched.incoming_q[189]`` to
``u_sched.mask_q[158]``, the +48.0 ps of the second run. The reference pin
that ``at_mean_arrival`` chose was ``u_sched.pending_q[202]`` in func and
``g_slice[58].u_slice.window_phase[4]`` in shift.

``scripts/port_search_time.tcl`` times one ``report_checks -from`` (an
output, ``-to``) for each named port, once with ``-path_delay max`` and once
with ``min``. It made the sample table below, on 150 inputs drawn at random
(seed 13), 10 outputs, the three ports around ``ing_data[569]`` and the
constant ports in the clock's fan-in::

   MODE=func PORTS="..." openroad -no_splash -no_init -threads 1 -exit scripts/port_search_time.tcl

Earlier runs by hand with the same reads gave the figures without the
reference pin. For those, a copy of ``func.sdc`` outside the repository had
``set outside [list -clock clk]`` in place of the ``at_mean_arrival`` line,
and nothing else changed. Other runs kept the machine busy throughout
(load average 14 to 20 on 15 cores), as a whole sign-off run does.

Time per port
-------------

=====================================  ==========  ==========  ==========
search from one port, s                func        func        shift
                                       with pin    without     with pin
=====================================  ==========  ==========  ==========
inputs, max and min together, mean     3.34        3.43        3.54
inputs, median                         3.01                    3.28
inputs, 10% to 90% of ports            2.45-4.51               2.62-4.86
max search alone, mean                 3.04                    3.26
min search alone, mean                 0.30                    0.28
outputs, ``-to``, max and min          0.002                   0.002
``ing_data[568]``                      2.75        n/a         3.16
``ing_data[569]``                      4.41        3.09        3.17
``ing_data[570]``                      4.37        n/a         3.02
``test_mode``                          130         95          136
``scan_clk`` (func), ``clk`` (shift)   109         114         109
=====================================  ==========  ==========  ==========

The columns with the pin are the 153 data inputs of the sample runs. The
column without it is the mean of 56 inputs, drawn evenly from each input
group, in a run by hand that did not time the neighbours of
``ing_data[569]``. Each run also spent 80 to 145 s reading the layout
and extraction, and
150 to 200 s sourcing each SDC, almost all of it in ``at_mean_arrival``
(0.3 s without it).

``ing_data[569]`` drives one register, ``g_slice[8].u_slice.beat_data[57]``,
through two hold buffers. Its max and min searches together took 3.1 to
4.4 s in five runs, within the spread of all other inputs.

Why each search costs seconds
-----------------------------

A profile of four max searches from data inputs (``perf record`` on the
running process) put the time into OpenSTA's visit of path ends
(``VisitPathEnds::visitCheckEnd`` and ``visitClkedPathEnds``, with the
gated-clock and edge tests and the network lookups that they make). So
each ``report_checks -from`` appears to walk every timing check of the
design to collect the path ends that match its start, and costs about the
same for a port that reaches one register as for one that reaches many.
The reference pin does not change that, as the table shows.

The only ports in the fan-in of any register's or clock gate's clock pin
are ``clk``, ``scan_clk`` and ``test_mode``, found by a walk back from every
clock pin in ``6_final.v``. Both SDCs hold the two that the mode doesn't
clock at a constant, and give none of the three an input delay. The clock
gates' ``ENA`` and ``SE`` pins have only setup and hold arcs to ``CLK`` in
the Liberty, and no arc to ``GCLK``, so neither ``scan_en`` nor a gate enable
lies on a clock path. The closing notes' case of an input with a delay
that gates or selects the clock ahead of its reference pin therefore does
not arise. A search from any of the three still ends, after one to two
minutes in each direction, since its fan-out is the whole clock tree.

No constraint was changed, because nothing in them causes the cost.

What the second run's table shows
---------------------------------

The audit writes ``audit.tsv`` in blocks of 4,096 bytes. The shift table
is 4,730,880 bytes long and ends inside a line, and the func table is
4,521,984 bytes long. Their last blocks were written at 13:07:35 and
13:07:46, within about a minute of each audit's time-out (both started
at about 10:08 and were set up by 10:15). The port named last in each table is
only where its last whole block ended.

=========================  ==========  ==========
second run, at SS          func        shift
=========================  ==========  ==========
ports in the table         4,147       3,796
outputs among them         527         527
time since setup, s        10,407      10,370
per port                   2.51        2.73
per input                  2.87        3.17
=========================  ==========  ==========

The first whole run (First whole sign-off run), stopped after 43 minutes, had
covered 600 inputs of func in 1,670 s since its setup, 2.8 s each.

Estimate and proposal
---------------------

At the second run's rates, the 4,519 data inputs take 216 minutes in func
and 239 in shift. With 6 minutes of setup and two constant clock ports at
about 2 minutes each, the shift audit needs about 250 minutes. At the 3.5 s
of the busier sample runs it needs about 275. This is the timer's own cost
per port on a design of this size, not a fault in the design or the
constraints.

``patience = 3`` allows 180 minutes. ``patience = 6`` allows 360 minutes,
which leaves 30% over the busier estimate. 5 would leave under 10% on a
loaded machine. Patience multiplies every tool's time-out, so a tool that
hangs in a whole run is then found after six hours instead of three.

Until a run with the higher patience judges them, the rows for sdc,
constrained, exceptions and clocks can say, starting with ``tool:``, that
the audit takes 2.9 to 3.2 s for each of 4,519 inputs (a search from one
input visits every timing check), about 250 minutes at SS, past the 180
that patience 3 allows.

Not run
-------

No sign-off run was made. Pointed at the layout-13 files, the audit of
``--only sdc,constrained,exceptions,clocks`` would take over four hours,
longer than this work had, and at ``patience = 3`` it would be stopped as
before. The full sweep of every port was not run either. The figures above
are samples, with the whole-run rates taken from the second run's own
table. The runs read ``6_final.def``, not the ``.odb``, which OpenROAD
refused for its newer schema.

Correction from layout-18
-------------------------

The whole runs on layout-18 showed that the audit goes through every port
twice, in two passes of about the same length. The estimate above counted
one pass, so a mode needs over 7 hours, not 250 minutes (Layout-18, the
first release layout).

Where the time goes, on layout-18
---------------------------------

The profile above showed where a search spends its time but not why there
is so much to visit. ``scripts/port_search_time.tcl`` now prints the
timer's record counts after the full search, and ``CRPR=0`` turns off clock
reconvergence pessimism removal for a comparison run. Sign-off keeps the
removal on. The four runs read the final DEF and the SS extraction that the
fourth whole sign-off run of layout-18 exported (commit 6ae24cf), with one
thread each, side by side with that run's two audits::

   LAYOUT=... MODE=func CRPR=1 PORTS="..." openroad -no_splash -no_init -threads 1 -exit scripts/port_search_time.tcl

The functional run with the removal on gave the same worst setup slack as
sign-off (+39.40 ps) and the same slack to ``egr_data[100]`` and
``gnt_valid[3]``. The 12 inputs were drawn from every input group.

===============================  ============  ============
``func`` at SS                   removal on    removal off
===============================  ============  ============
endpoints                        22,495        22,495
clock records                    21,388        6
tags                             60,850        18,086
path records                     21,676,364    962,174
full search                      71 s          8 s
worst setup slack                +39.40 ps     +2.04 ps
search from an input, max        2.63-4.81 s   0.08-0.11 s
search from an input, min        0.18-0.30 s   0.08-0.10 s
search to an output, max         0.007 s       0.002 s
===============================  ============  ============

With the removal on, the timer keeps one clock record for each of 10,691
clock pins in each of the two analyses (2 x 10,691, plus the six of the
clock itself), so that it can find the common point of the launch and
capture clocks later. A path record then exists for every register in a
pin's fan-in, which in this crossbar gives 22 times as many records as
without the removal. Every search from a port
walks the path records at all endpoints, which is the visit of path ends in
the profile, so it takes 40 times as long as without the removal.

The shift runs took 2.7 to 4.3 s for an input with the removal on and 0.08
to 0.13 s without, with 25.0 million path records. They read the kit's
Liberty, whose clock gates have their rising clock arc conditional on
``SE``. Under shift's case analysis that leaves the registers behind the
four output clock gates without a clock in this script. Sign-off reads a
copy of the Liberty without those conditions and times them (its shift
table gives ``egr_data[100]`` +5.81 ns of setup), so it holds more records
in shift than this sample did, which fits its slower shift audit.

The cost therefore follows from the design's size and fan-in and from a
removal that sign-off needs, since without it setup at SS falls from
+39.4 to +2.0 ps. The SDC is a hand-off view and holds no timer settings,
so nothing in the design or its constraints can be changed to shorten the
audit.
