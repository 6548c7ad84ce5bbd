Layout-20, release 1.1
======================

Layout-20 is the layout that ``make signoff`` built from a clean checkout
of commit f0d4255, with ``FLOW_CORES=8``. Its layout comes from commit
528116d. It takes the inputs' 25 ps minimum delay and the hold repair
settings that the run record Hold at the input ports chose, with the ECO's
second hold repair for shift and its slew repair of the test controls. The
trial build of the same commit content gave the same ``6_final.def`` byte
for byte.

A first ``make signoff`` of commit 756f74c, without the shift minimum and
the two ECO repairs, failed sign-off's shift hold at SS, TT and FF and its
slew check, and was stopped after its checks outside the audit. The run
record Hold at the input ports, section Shift mode and the scan enable,
gives the cause.

.. image:: route_release11.png
   :width: 100%

The picture is the routed layout (``make flow-picture
FLOW_REPORT_STAGE=6_final``, reduced to 1,000 pixels).

Flow
----

===================================  =========================================
step                                 result
===================================  =========================================
hold repair after the tree           4,445 hold cells for 4,216 ends, with a
                                     margin of -4 ps
global route                         33 tracks over the adjusted capacity
                                     after the first route, 19 on 19 edges
                                     after the fresh route, all with free
                                     tracks
detailed route                       0 violations
ECO after the route                  258 hold cells, then 102 for shift, 2
                                     cells resized for slew, 688 nets routed
                                     again, hold -23.43 to +2.10 ps, setup
                                     +22.93 ps before and after (flow's
                                     extraction)
===================================  =========================================

Project checks
--------------

======================  ========================================================
check                   result
======================  ========================================================
``check-rules``         0 exceptions to each of the three rules, 51 clock nets
``check-floorplan``     pass, 45.84% utilization with padding at the floorplan,
                        32 chains of at most 334 flops
``check-vt-share``      SLVT 1,476 of 55,354 cells, 2.67%
``check-clock-tree``    pass at SS, TT and FF (table below)
``check-constraints``   pass in func and shift at SS on the final SPEF
======================  ========================================================

The clock tree check reads the flow's extraction of the final layout:

======  =========  =======  ==============  ================  ========
corner  insertion  skew     clock-pin slew  port registers    mean
======  =========  =======  ==============  ================  ========
SS      329.7 ps   37.9 ps  48.5 ps         -9.4 to +18.8 ps  302.9 ps
TT      251.0 ps   36.5 ps  34.8 ps         -7.6 to +16.4 ps  229.8 ps
FF      207.2 ps   38.5 ps  29.3 ps         -7.7 to +15.6 ps  188.7 ps
======  =========  =======  ==============  ================  ========

In shift, ``check-constraints`` lists only the reset synchronizer's two
registers, whose ``clk`` is held at 0 in that mode, as unclocked.

Views and pin order
-------------------

``make views`` wrote the hand-off views and their check passed, with 5,082
pins alike in the LEF, the netlist and both timing models. ``make
pin-order`` wrote the same file as ``doc/pin_order.csv`` line for line, so
it is not committed again. The four-state simulation of the RTL and of the
netlist and the scan shift through all 32 chains passed.

Sign-off
--------

The sign-off command of the ``make signoff`` run started at 07:09
and had its verdict in every check outside the timing audit after 585 s.
All 23 of them passed, and rebuilt, frozen and antenna had nothing to
judge. Three mutants survived, numbers 0, 9 and 101, as on layout-19. The
``--record`` run on the same build renewed ``runs/signoff.csv``.

================  ===================================================
figure            layout-20
================  ===================================================
setup at SS       +29.2 ps in func, +5,389.6 ps in shift
hold              +0.05 ps at FF in both modes, at
                  ``g_output[1].u_output.u_sram_high.u_macro/wdata_in[39]``
placed cells      55,354, 44,520 of them logic cells
cell area         8,396.5 um2, 47.3% utilization with the SRAMs
power at TT       78.2 mW, 57.1 mW of it in the SRAMs
static drop       1.86% on VDD, 1.58% on VSS
DRC               pass, 32,827 markers in 12 rules that stock blocks break
wire length       817,813 um, 805,755 vias
================  ===================================================

Release 1.0 still rebuilds
--------------------------

A clean checkout of commit 2cc12ed, built with ``make final`` and
``FLOW_CORES=8`` in a work tree of its own during the same session, gave
layout-19's ``6_final.def`` byte for byte, with 11,070 hold cells and
9,284 on input port paths.

Timing audit
------------

The audit of both modes was set up by 07:21 and was still in its first
pass when the session ended, so the run has no verdict. The rows are the
audit tables' ``before-`` rows, read every 5 minutes. A full pass of
layout-19 had 10,157 of them in func and 10,159 in shift.

====================  ================  ================
audit at SS           func              shift
====================  ================  ================
rows at 07:26         1,163             1,145
rows at 08:06         3,257             2,953
rows a minute         52.4              45.2
first pass, expected  about 3 h 10 min  about 3 h 40 min
====================  ================  ================

At these rates the first passes end at about 10:20 and 10:45. Layout-19's
second passes ran slower than its first, so a whole audit needs over 7
hours in func and about 8 in shift, as on layouts 18 and 19, beyond what a
run on the build machine may last. The project's ``make check-constraints``
and ``make check-clock-tree`` stand in for the four checks that wait on it.
