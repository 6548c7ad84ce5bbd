Planned clock tree on layout-14
===============================

Layout-14 was clocked by the flow's own tree builder. Its project tree check
on placement estimates read 72.1 ps of skew against the 80 ps limit, the
detailed router of layout-13 had left 83 clock-layer exceptions on 13 nets,
and hold repair after the tree put about 8,400 cells on the paths from the
input ports. This run builds the structure of the plan (section Clock tree)
on the placed database of layout-14 (``3_place.odb``, frozen RTL 403ed43)
and compares it with the flow's tree on the same placement. The CTS stage
ran at 4 threads, then the global route and a detailed route limited to
eight iterations, and both routed databases were extracted (with their open
nets allowed) and timed. The built tree came out worse than the flow's on
extracted wires, so the flow keeps its own tree (``CLOCK_TRUNK = 0``), and
the scripts stay in the flow with a fix for the fault that this run found.

The flow's tree, measured again
-------------------------------

The project check's placement mode prices every clock wire at the M6
values. On layout-14's own routed database (``5_2_route.odb``, extracted
with its open nets allowed) the same check reads far later arrivals, but a
smaller skew::

   latency INFO ss: 10699 clock pins (16 SRAM), min 273.6 ps at u_reset_sync.reset_meta$_DFF_P_/CLK, max 311.9 ps at g_output[3].u_output.u_sram_high.u_macro/rclk, mean 289.7 ps
   insertion PASS ss: 311.9 ps (at most 350)
   skew PASS ss: 38.2 ps (at most 80)

At FF it read 196.7 ps and 35.7 ps, and at TT 238.0 ps and 34.8 ps. The
placement estimate is 50 to 70 ps low on insertion and 30 ps high on
skew, so the 72.1 ps of the review was not a measured skew. The router's own
estimate in the flow (``estimate_parasitics -placement``, which prices trunks
by their routing layers) gave a register mean of 298.5 ps at SS for the same
tree, within 9 ps of the extracted 289.7 ps, and the trials below were judged
with it.

Port hold
---------

Before repair the hold misses at the input port registers were 40 to 80 ps
at both corners. The worst path of a trial tree at SS shows why::

   clock_port_tap_9/Y  ... g_slice[36].u_slice.beat_data[15]/CLK   232.4   (reference register, early)
   ing_data[2583] (in)                                            235.4
   _045423_/Y (OA222x2)              33.2 early, 48.0 late
   g_slice[40].u_slice.beat_data[23]/CLK                          282.4   (capture, late)
   clock reconvergence pessimism                                    0.0
   slack                                                          -59.7

The input delay counts from a reference register, so the timer gives no
credit for the clock path it shares with the capture register, and the 5%
derates act on the whole latency. The clock mux takes ``clk`` on two inputs
(B2 and C2), and its early and late arcs differ by 15 ps at SS. With the
8 ps hold uncertainty and the hold time, a capture register at the mean
arrival misses by about 45 ps at SS and 30 ps at FF, and the spread of the
port registers' own arrivals comes on top. Sign-off's clocks check allows a
port register 30 ps from the mean at every corner on ASAP7, so an earlier
clock can take only part of the miss.

The built tree
--------------

With ``CLOCK_TRUNK = 1``, ``flow/clock_trunk.tcl`` runs in the hook before the tree builder. It moves
the clock mux to the west clock pin and swaps it to SLVT, then places by
query a ``BUFx24`` at the pin, two at the centre of the core (one for the
branches, one for the port branches), four branch and four port branch
buffers over the output units, and a tap in each of the 16 columns. This is
the tree that was routed. The halves that the route called for (below) are
not in it. Every
register on the mux's output goes to the tap of its column, except the 4,424
input port registers of the north band, which go to a port tap of their
column through a leaf level built by the script (clusters of 32 neighbours,
145 ``BUFx12f`` leaves). The four clock gates take the centre net, ahead of
the branches, since the gate and its own tree take about as long as a branch
and a tap. The tree builder then runs with ``-clk_nets`` on the 16 tap nets
and the four gated nets only.

After the tree (``flow/clock_ports.tcl``) the reset synchronizer, which is
clocked by ``clk`` ahead of the mux, gets a chain of 14 ``BUFx2`` that brings
it to the mean arrival, and each port branch takes the size that puts its
registers nearest 20 ps ahead of the mean at SS. The SRAMs get their own
drivers as before. The 72 nets above the leaf buffers get the rule
``clock_upper`` (double width and spacing on M6 and M7) and the existing
request to route on M6 and M7 first.

The flow's estimate at SS, without derates, from ``flow/report_timing.tcl``
on ``4_cts.odb``:

=========================  ===============  ===============
registers, SS              flow's tree      built tree
=========================  ===============  ===============
all                        288.9 to 315.2   251.4 to 303.8
mean                       298.5            273.2
input port registers       mean +0.3        mean -13.4
(offset from the mean)     -6.2 to +10.0    -21.7 to +30.1
same at FF                 +0.4 (-6 to +9)  -5.9 (-14 to +23)
SRAM clock pins            307.4 to 315.2   284.8 to 299.2
=========================  ===============  ===============

The port registers of the north band lie 5 to 22 ps ahead of the mean. The
latest port register is ``u_mgmt.drops[47]``, which an input reaches through
logic and which sits on a column tap at +30.1 ps, at the edge of sign-off's
window.

Trials
------

All on the same placement, CTS stage with its repair:

===========================================  ===========  ==========  ==========
trial                                        hold cells   setup ps    hold ps
===========================================  ===========  ==========  ==========
flow's tree (layout-14)                      9,882        +51.1       +11.3
trunk with half and branch levels, LVT       n/a          n/a         n/a
port taps on one spine, 15 ps lead           8,962        +39.7       +9.4
same, 20 ps lead                             9,434        +39.9       +9.3
same, ``HOLD_CELLS = HB4xp67*``              9,268        +14.5       +9.3
same, ``HOLD_CELLS = HB[34]xp67*``           11,033       +14.5       -47.7
port leaves below balanced port branches     9,623        +38.9       +9.1
===========================================  ===========  ==========  ==========

The trunk with half and branch levels was estimated at 375 ps of insertion
at SS and was not repaired. The single spine of the third trial read well at placement, but on the
global route's wires its far taps arrived 60 ps late, so the port branches
replaced it. Narrowing the hold cells to the longer delay cells gave more
cells, not one a bit: the largest, ``HB4xp67``, gives about 35 ps at FF,
less than most misses there, and without ``HB1`` and ``HB2`` the repair left
misses unrepaired. ``HOLD_CELLS`` stays ``HB*xp67*``.

Routed and extracted
--------------------

The built tree with four branches straight from the centre went through the
global route (6,596 tracks of overflow before repair, against 6,333 for
layout-14) and the detailed route, which stopped as on layout-14 with 3,538
violations (4,137 on layout-14) and open nets. Its 72 upper clock nets had
no clock-layer exception (``check_rules.py``), and neither had layout-14's
58. Arrivals at SS and FF, with the functional SDC's clock driver and no
derates, read in the router's timer from the extracted SPEF:

========================  ==================  ==================
registers                 flow's tree         built tree
========================  ==================  ==================
SS, earliest to latest    292.4 to 327.3 ps   283.8 to 368.6 ps
SS, mean                  311.4 ps            316.8 ps
FF, earliest to latest    168.6 to 204.7 ps   156.1 to 265.1 ps
port registers at SS      +0.8 (-10 to +15)   -12.3 (-30 to +49)
port registers at FF      +0.7 (-9 to +13)    -4.7 (-22 to +37)
cells                     64,788              63,031
hold cells                11,208              9,874
========================  ==================  ==================

The built tree misses both limits at SS, 369 ps of insertion and 85 ps of
skew, and two of its port registers leave the 30 ps window. The trunk wires
are the cause. Each branch buffer hangs on one net from the centre, up to
124 um away, and the extracted slew at the far branch inputs was 134 to
222 ps, against 30 to 40 ps that the placement estimate had given::

   PIN clock_trunk_centre/A     126.2  slew 141.2
   PIN clock_branch_0/A         208.4  slew 133.8
   PIN clock_branch_3/A         241.2  slew 221.9
   PIN clock_port_branch_3/A    223.9  slew 171.7

The global route had already shown it (``clock_branch_3/A`` at 226 ps of
slew, and a hold miss of -42.1 ps after its repair against -3.2 ps for
layout-14). A second tree with a half buffer between the centre and each
pair of branches, so that no trunk wire is longer than about 85 um, was
then built and globally routed. It estimated 330 ps at its latest register
at placement, but on the global route's wires the half inputs still saw 146
to 195 ps of slew and the registers arrived at 302 to 430 ps (mean 363 ps),
with -81.2 ps of setup and -58.4 ps of hold after the repair. Hold repair at
CTS took 10,144 cells. The routed wires of the trunk, on M6 and M7 beside
the reserved tracks, are far longer and slower than the straight lines that
the placement estimate assumes, and the flow's tree, whose upper levels span
less, does better.

The plan is changed accordingly. The flow's tree builder stays, with the
SRAM drivers, the upper nets routed first on M6 and M7 and no clock-layer
exception. The scripts stay in the flow behind ``CLOCK_TRUNK``, with the
halves, for a later trial with repeaters on the trunk.

The project's check read the built tree's SPEF wrongly: 201 drivers were
only partly annotated, so the trunk nets were timed without their wires and
it printed 249.0 ps of insertion. The check now fails where the SPEF does
not annotate every driver::

   clock_tree FAIL ss: could not measure: ERROR 201 partially unannotated drivers in .../5_2_route.spef

On layout-14's own SPEF it still passes (311.9 ps and 38.2 ps at SS). The
router's timer annotated every driver of both SPEFs, and its figures are the
ones above.

Not done
--------

* The tree with halves was not detail-routed, and the built tree was not
  timed at TT on extracted wires.
* Neither routed database is clean, so both SPEFs have open and shorted
  nets, and the figures are those of an unfinished route.
* The cause of the partly annotated drivers was not found. The new nets
  carry the names of their buffers, which may confuse the SPEF reader.
* The input port registers keep the flow's tree, so their hold cells stay
  as on layout-14 (8,456 on input port paths at CTS, 9,882 in all). A port
  lead inside the flow's tree (``insert_buffer -load_pins`` on the other
  leaves is the tool's way, and it delays the rest) was not tried.
* The clocks check of sign-off was not run. Its port-register window is
  read here as 30 ps on ASAP7 (sign-off's help gives "5% or 30").
