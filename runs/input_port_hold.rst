Hold at the input ports
=======================

Release 1.0 (layout-19) carried 11,070 hold cells among its 61,593 placed
cells, and ``scripts/port_hold_cells.py`` put 9,284 of them on paths from
input ports. These runs measure where that requirement comes from, choose
the levers from the measurement, and build the layout of release 1.1 with
them.

The requirement on layout-19
----------------------------

``make port-hold-terms`` times the worst hold path into every endpoint of
an input group, with the setup path of the same endpoint, in one OpenROAD
session for each corner (``scripts/port_hold_terms.tcl``), and
``scripts/port_hold_terms.py`` splits each requirement into its terms. It
read layout-19's final DEF with sign-off's own extraction (the SPEF of the
fifth whole sign-off run on layout-19's build) and the functional SDC of
release 1.0. The
scan inputs were read the same way in shift, since the functional SDC holds
their path at ``scan_en`` 0.

A register's mid is the midpoint of its early and late clock arrival, as
the SDC's mean is taken. A hold check takes the reference register's clock
early and the port register's late, and the spread between early and late
holds the 5% derates and the clock mux's two arcs. The need is the delay
that the path must add to the port's own wire, buffer and logic. All
figures are in ps and are means over the group, with the range where
given.

==========  =====  =====  =========  =========  ======================  ====  =========  =======  ===========
group       ends   mean   reference  register   register mid against    unc.  hold time  own      need
                          early      late       the mean                                 path     mean / max
==========  =====  =====  =========  =========  ======================  ====  =========  =======  ===========
FF
requests    193    176.6  13.4       13.0       -8.2 / -0.4 / +10.2     8.0   6.3        32.5     7.9 / 29.5
beats       4,224  176.6  13.4       13.1       -8.4 / +0.3 / +10.5     8.0   6.4        4.3      36.8 / 51.0
credits     4      176.6  13.4       13.0       -5.8 / -0.9 / +9.7      8.0   6.6        35.3     4.9 / 17.2
scan        26     177.8  14.8       15.0       -5.2 / -0.1 / +10.6     8.0   2.8        70.7     -30.2 / 25.0
SS
requests    193    294.5  23.8       23.2       -6.0 / -0.5 / +6.2      8.0   4.6        61.6     -2.5 / 25.2
beats       4,224  294.5  23.8       23.3       -7.0 / -0.6 / +6.6      8.0   -6.7       7.9      39.9 / 55.7
credits     4      294.5  23.8       23.1       -6.9 / -2.3 / +3.2      8.0   8.1        66.8     -6.1 / 1.8
scan        26     300.1  26.0       26.4       -4.8 / -0.1 / +7.1      8.0   7.1        110.3    -42.8 / 31.0
==========  =====  =====  =========  =========  ======================  ====  =========  =======  ===========

The reference register sits at the mean at both corners, 0.0 ps from it.
The report holds 26 endpoints for the 32 scan inputs, and the other six
were not traced.

The distribution of the need, beside the hold cells that each group
carries, counts endpoints by the delay they need added:

==========  ======  =====  =====  ======  ======  ======  =====  ==========  ============
group       0 or    0-5    5-10   10-20   20-30   30-40   over   hold cells  hold delay a
            less                                          40     on paths    path, mean
==========  ======  =====  =====  ======  ======  ======  =====  ==========  ============
FF
requests    36      22     44     61      30      0       0      248         30.5
beats       16      22     35     42      234     2,587   1,288  9,378       58.2
credits     1       1      1      1       0       0       0      6           27.6
scan        21      0      0      0       5       0       0      10          10.9
SS
requests    85      45     39     21      3       0       0      248         56.0
beats       68      13     27     20      57      1,540   2,499  9,378       94.0
credits     3       1      0      0       0       0       0      6           53.9
scan        21      0      0      0       4       1       0      10          17.7
==========  ======  =====  =====  ======  ======  ======  =====  ==========  ============

The hold cells column counts the distinct cells on the worst path to each
endpoint, 9,642 in all. It is above the 9,284 of ``scripts/port_hold_cells.py``,
which follows a cell back to its port through buffers only and so misses the
request cells that sit behind the ready logic. The beats hold 97% of them.

Which lever pays
~~~~~~~~~~~~~~~~

The two clock spreads, 26.5 ps at FF and 47.1 ps at SS, are most of the
requirement. The port registers' offsets from the mean average 0.3 ps at FF
and -0.6 ps at SS, so a tighter spread at the port registers would move
only the tail. A beat pin drives its register directly, and its own wire
gives 4.3 ps at FF, so a beat needs 37 ps on average at FF, more than the
longest delay cell gives there (``HB4xp67``, 34.2 ps on layout-19's paths,
derated). The repair chained ``HB3xp67`` and ``HB1xp67`` and gave each beat
58.2 ps at FF, 21 ps over its need, and its worst beat kept 10.4 ps of
slack. The input minimum takes its value off every need at once. A delay
cell that covers what is left in one step, and a repair that stops at its
margin, then set the count.

The flow's view against sign-off's
----------------------------------

The same paths were timed in the flow's own timer with both corners loaded
in one session, as the flow loads them (``make port-hold-terms-flow``), on
the flow's extraction of the final layout and on placement wires for the
database after the tree, and compared endpoint by endpoint with the table
above (``scripts/port_hold_terms.py --against``). The comparison after the
tree takes the 3,558 endpoints whose hold cells are the same in both.

==================================  ======  =====  ======  ======  ======  ======
flow's hold slack less sign-off's   corner  ends   1%      median  99%     most
==================================  ======  =====  ======  ======  ======  ======
routed, flow's extraction           FF      4,421  -2.80   -0.83   +1.32   +4.33
  the same, where sign-off's slack  FF      1,910  -2.72   -0.93   +0.89   +1.94
  is under 20 ps
routed, flow's extraction           SS      4,421  -3.37   -0.01   +3.90   +8.94
after the tree, placement wires     FF      3,558  -6.53   -2.05   +3.64   +4.76
after the tree, placement wires     SS      3,558  -12.28  -3.26   +4.18   +6.96
==================================  ======  =====  ======  ======  ======  ======

At SS every port endpoint keeps over 34 ps of slack at sign-off, so the FF
rows set the margins. The ECO on routed wires keeps 2 ps, above the 1.94 ps
by which the flow's timer reads an endpoint with little slack high. The
repair after the tree reads placement wires, whose timing is low against
sign-off at the median at both corners. It can therefore take a negative
margin and leave the near ends to the ECO on routed wires, and it keeps
-4 ps (section The margin after the tree).

Trials
------

Each trial started from the netlist of release 1.0 with the SDC and the
settings below, and ran the whole layout with ``FLOW_CORES=4``. "Misses
only" is the repair request in ``tools/hold_requests.tcl``. Cells are hold cells, counted
by the repair's own messages after the tree and in the ECO and by
``scripts/port_hold_cells.py`` on the final netlist. The overflow is that of
the route that detailed routing follows.

=====  ========  ==========  ===========  =====  =====  ======  =======  =====  =======
trial  delay     tree / ECO  misses       after  ECO    all     on port  over-  setup,
       cells     margin ps   only         tree                  paths    flow   flow ps
=====  ========  ==========  ===========  =====  =====  ======  =======  =====  =======
a      HB1-HB4   5 / 5       no           7,383  2,252  10,194  8,275    24     +32.4
b      HB3, HB4  5 / 5       no           7,257  1,310  8,692   6,836    44     +32.7
c      HB4       5 / 5       no           7,247  1,265  8,662   6,819    41     +33.7
e      HB4       2 / 2       no           7,224         8,608   7,088
f      HB4       0 / 5       no           7,234         9,269   7,532
g      HB4       -10 / 2     no           4,516  1,525  6,085   5,498
h      HB4       -20 / 2     no           4,402  1,442  5,864   5,301
i      HB4       -10 / 2     no, ECO HB4  4,516  1,304  5,864   5,289
j      HB4       4 / 2       yes          6,280  250    6,610   6,037
k      HB4       0 / 2       yes          6,058  410    6,552   6,113
l      HB4       -10 / 2     yes          4,136  1,698  5,865   5,463
m      HB4       -10 / 2     yes          4,135  262    4,417   4,109    43     +13.1
n      HB4       0 / 2       yes          4,534  103    4,769   4,365    24     +41.1
=====  ========  ==========  ===========  =====  =====  ======  =======  =====  =======

Trials a to l use a 20 ps input minimum, and m and n 25 ps. A trial d
repeated c with the repair told to aim at its margin and no further, and
gave c's netlist cell for cell, and e was run the same way. Empty cells
were not kept.

Three things set the count.

* Without "misses only" the repair also pads ends that meet its margin
  narrowly. In g the ECO found 462 ends under its margin and added 1,525
  cells, and in j, with the request, 250 cells for 241 ends.
* After the tree the repair put two cells on beats whose SS need was over
  about 34 ps, although one ``HB4xp67`` gives 53 ps there. The counts fit a
  repair that sizes its chain from the delay cell's fastest corner, which
  was not traced inside the tool. A margin of -10 ps stops it after one cell (l, 4,136 cells for
  4,121 ends), but then every end within 10 ps of its need waits for the
  ECO.
* With 20 ps the floor is too high. Every beat needs delay at FF, and on
  l's final layout (the flow's extraction, timed as above) 893 beats needed
  30 to 40 ps at FF, beyond one ``HB4xp67`` and the ECO's margin. The ECO
  put 938 cells onto beats that already had one, and port paths kept 5,463
  cells. The best 20 ps trial, i, kept 5,289.

With 25 ps the beats need at most about 26 ps at FF on layout-19's terms,
and one cell covers Trial m met the count with 4,109, but its overflow rose to 43 tracks and its
setup on the flow's extraction fell to +13.1 ps. Trial n met the count with
the overflow at 24 tracks and setup at +41.1 ps.

The margin after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a0675a6 took n's settings and gave ``rst_n`` an input delay, which
changed the synthesized netlist. Built with ``FLOW_CORES=8``, as ``make
signoff`` builds, it kept 4,723 cells on port paths, over the target. The
same commit was then built with the margin after the tree at seven values.
The ECO kept 2 ps throughout.

======  ======  =====  =====  =====  ========  ========
margin  after   ECO    all    on     overflow  setup,
ps      tree                  port             flow ps
                              paths
======  ======  =====  =====  =====  ========  ========
0       4,932   177    5,181  4,723  41        +35.2
-1      4,814   189    5,069  4,665  38        +32.7
-2      4,710   203    4,952  4,576  32        -14.8
-3      4,618   207    5,006  4,504  28        +41.7
-4      4,445   258    4,764  4,363  19        +22.9
-5      4,305   308    4,652  4,218  34        -9.8
-10     4,163   326    4,528  4,105  49        -18.4
======  ======  =====  =====  =====  ========  ========

The count falls steadily with the margin, as the repair after the tree
leaves more ends to the ECO. The overflow and the setup slack do not
follow the margin. They moved by up to 30 tracks and 60 ps between
neighbouring values, since each change of the hold cells re-draws the
global route and the repairs after it. Only -4 ps met the count, the
overflow and setup together, and it is the setting of release 1.1. It is
also the SS median of the placement wires' difference to sign-off, 3.3 ps,
taken to the next whole ps. The spread says that the release layout's
overflow and setup figures rest on one build and would move with any
change upstream of the tree.

The requirement on layout-20
----------------------------

``make port-hold-terms`` read the release layout the same way, on
sign-off's extraction from the ``make signoff`` run of f0d4255 and with the
25 ps minimum.

========  =====  =====  =========  ========  ====================  =========  =============  ==========  =====
group     ends   mean   reference  register  register mid against  hold time  need           hold cells  least
                        early      late      the mean                         mean / max     on paths    slack
========  =====  =====  =========  ========  ====================  =========  =============  ==========  =====
FF
requests  193    187.0  14.1       14.1      -6.9 / -1.2 / +7.4    6.5        -15.7 / 2.3    86          10.2
beats     4,224  187.0  14.1       14.2      -7.8 / -0.6 / +7.5    6.2        12.6 / 24.7    4,374       10.9
credits   4      187.0  14.1       14.3      -2.1 / +0.5 / +5.5    6.5        -16.2 / -12.7  0           12.8
SS
requests  193    298.0  23.4       23.8      -6.9 / -1.2 / +7.4    7.8        -23.9 / -0.6   86          13.9
beats     4,224  298.0  23.4       24.0      -8.7 / -0.5 / +7.6    -3.9       18.3 / 38.4    4,374       14.1
credits   4      298.0  23.4       24.3      -5.5 / +1.4 / +4.7    7.9        -24.8 / -18.1  0           18.1
========  =====  =====  =========  ========  ====================  =========  =============  ==========  =====

The worst beat needs 24.7 ps at FF, which one ``HB4xp67`` covers, and the
beats' hold cells give 34.6 ps a path at FF on average against 58.2 ps on
layout-19. The 4,374 cells on 4,224 beat paths mean that some beats still
carry a second cell. The least functional slack of a port endpoint at FF is 10.2 ps,
since the ECO's second repair keeps the 8.2 ps that shift takes. Before
that repair, on the build of 756f74c, it was 1.4 ps.

Shift mode and the scan enable
------------------------------

The first ``make signoff`` of these settings, on commit 756f74c, failed two
checks that release 1.0 had passed. Both come from what the flow does not
time.

* Sign-off checks hold at the scan flops' data pins in shift too, where
  the kit's scan flop keeps one hold arc at D that ``SE`` does not
  condition. With the shift SDC's 0 ps minimum, 4,206 of 21,908 ends
  missed at FF, by up to 28.7 ps, at the request and beat registers. The
  functional repair had covered them on layout-19 only because it gave
  every beat 58 ps. The neighbours shift on ``scan_clk`` through the same
  launch, so their inputs keep 25 ps in shift as well. With it, 33 ends
  still missed at FF, by up to 3.8 ps, at request registers and at three
  chain heads behind ``scan_in``. Sign-off's shift slack at every input
  path was 5.2 ps (FF) and 8.2 ps (SS) below its functional slack, at
  every such endpoint alike, since the scan clock enters the clock mux on
  an arc with more spread between early and late and a path from an input
  gets no credit for the shared clock. Internal paths showed no
  difference. A shift mode of its own in the router's session timed
  nothing, so the ECO repairs hold a second time in the functional mode
  with every input minimum lowered by 8.2 ps and the case on ``scan_en``
  lifted, so that the scan inputs' paths are timed too
  (``SHIFT_HOLD_SPREAD``).
* The slew at 33 scan enable pins of output 1 was 344 ps at SS against a
  320 ps limit. Both SDCs hold ``scan_en`` constant, so the flow's timer
  gives its tree no slew and the repair passes it by. The ECO now repairs
  the design with the case on ``scan_en`` and ``test_mode`` lifted.

Release 1.0 against release 1.1
-------------------------------

The figures are sign-off's, from the ``--record`` runs on each release's
build (commits 2cc12ed and f0d4255), and the hold cell counts are those of
``scripts/port_hold_cells.py`` on the final netlists.

===============================  ======================  =========================
figure                           release 1.0, layout-19  release 1.1, layout-20
===============================  ======================  =========================
placed cells                     61,593                  55,354
logic cells                      44,376                  44,520
hold cells                       11,070                  4,866
hold cells on input port paths   9,284                   4,370
standard-cell area               8,901.2 um2             8,396.5 um2
utilization, routed              49.6%                   47.3%
power at TT, workload            78.20 mW                78.17 mW
leakage at TT                    1.124 mW                1.120 mW
setup WNS at SS                  +40.1 ps                +29.2 ps
hold WNS                         +6.4 ps (shift, FF)     +0.05 ps (both modes, FF)
overflow, first and final route  11 and 27 tracks        33 and 19 tracks
router violations                0                       0
wire length                      827,611 um              817,813 um
===============================  ======================  =========================

The hold cells fell by 6,204 and the standard-cell area by 505 um2, 5.7%.
Power at TT barely moved, since the SRAMs take 57.1 mW of the 78.2 mW and
the hold cells sit on input paths whose activity the sustained workload
sets. Setup at SS lost 10.9 ps against release 1.0. Hold at FF now keeps
only 0.05 ps, at an SRAM's write data pin, where the ECO stopped at its
2 ps margin on the flow's extraction (2.10 ps worst), about 2 ps above
sign-off's reading. The margin that the port paths set is thus the whole
margin of an internal end too.
