# Marsala-XBAR

Marsala-XBAR is one slice of the radix-64 switch's crossbar plane. It takes
64 ingress links on its north edge and drives four egress links on its south
edge, with a 32-cell buffer of two 64x64 two-port SRAMs behind each output. A
round-robin scheduler grants an input a four-beat write window only against a
free slot in the output's buffer, and each output drains its cells to its
egress one cell per credit. The block is flat, one level named
`marsala_xbar`, on ASAP7 at 1.0 GHz, and the chip places it 128 times.

![routed layout of layout-19](runs/route_release.png)

The picture is the routed release layout, layout-19: the input slices along
the north edge, the four SRAM pairs on the south edge, and the scheduling
unit between the pairs of outputs 1 and 2.

## State

Release 1.0 is layout-19, built by `make signoff` from a clean checkout of
commit 2cc12ed. It starts from layout-18's synthesized netlist, placement
and clock tree. Its global route keeps the M4 margin inside the SRAM pairs
and routes afresh after the repairs, which took the overflow at the route
that detailed routing follows from 244 to 27 tracks. The layout has 0
router violations, passes DRC and LVS, and has no exception to the
manufacturability rules.

The later commits change records, documents and the pending list. They
also raise the sign-off configuration's `patience` from 8 to 10, add three
scripts that only read a layout, correct the clock tree check's clock
driver, and make the stage stamps name their inputs by path inside the
checkout. None of them changes the layout, and a rebuild from synthesis
with the new stamps gave the same `6_final.def` byte for byte.

In the release build's sign-off run, all 23 checks that reached a verdict
passed, timing in both modes at every corner included, and three had
nothing to judge. The four checks behind the timing audit had no verdict,
nor had goals and record, since the run was ended in the audit when the
machine ran out of memory. Goals passed in a shorter run on the same
layout, where record wrote its figures without a verdict. The `--release`
run on the same layout passed every check outside the audit again and was
stopped in the audit's first pass. A fifth whole run, with nothing else of
weight on the machine, passed every check outside the audit within 11 minutes and was
stopped after 7 hours in the audit's second passes. At its rates the shift
audit needs about 8 h 20 min. None of these runs printed a verdict
(Layout-19, the release layout, in the run records). The project's own
checks, the hand-off views and the pin order passed.

The block is **not signed off**. These items stay open:

| item | best figure | cause |
|---|---|---|
| sign-off sdc, constrained, exceptions | pass in an early run on layout-19's final DEF, with ideal clocks | the timing audit at SS makes two passes over 5,082 ports at 2.3 to 3.5 s an input, so a mode needs 7 h 10 min in func and about 8 h 20 min in shift with nothing else of weight on the machine, and none of the whole runs on layouts 18 and 19 finished it. A search costs that much because the timer's clock reconvergence pessimism removal keeps a path record for every register in a pin's fan-in, 21.7 million in all (Cost of the timing audit at SS on layout-13, in the run records) |
| sign-off clocks | on the final SPEF, insertion 328.9 ps and skew 38.7 ps at SS, clock-pin slew 35.1 ps at TT, port registers -8.0 to +21.9 ps from the mean at SS (`make check-clock-tree`) | the same audit |
| global route overflow | 27 tracks over the adjusted capacity on 27 edges, all with free tracks, and 0 router violations | 20 of the 27 lie at the outer edges of the SRAM pairs of outputs 1 and 2, where the mux groups' wires crowd over the SRAM columns, which block M1 to M4 below the SRAM tops. Moving outputs 1 and 2 outward took layout-14's first route from 6,333 to 64 tracks (layout-15). Against the 244 tracks left on layout-18, four attempts were made. The M4 margin inside the SRAM pairs alone with a fresh route after the repair left 27 and was taken (layout-19). Changed layer margins, more congestion rounds and a route not weighted by slack left 19 to 207, the best with 36 ps less setup. The stacks from the M5 straps to the M2 rails take M4 tracks in 20 of the 27 edges, and putting their pads on the routing grid left 24 tracks with 10 ps less setup. Moving the straps out of those gcells re-drew the placement and left 105. The rest needs a floorplan change (Layout-19, the release layout, in the run records) |

The four sign-off rows stand in `signoff/pending` with their reasons,
beside a row of the project's own for the overflow. `patience` is 10,
since the 8 hours of patience 8 would time out the shift audit. Runs on the build
machine end within 8 hours, and a whole run needs about 8 h 25 min, so the
audit has not finished there.

## Targets and results

Every figure below is of layout-19, which `make signoff` built from a clean
checkout of commit 2cc12ed (Layout-19, the release layout, in the run
records). Sign-off figures come from that run and from the `--record` run
on the same layout and commit. The clock insertion and skew come from the
clock tree check as corrected later to drive `clk` like the functional SDC,
run on the same final SPEF (the same record, section Clock tree check with
the functional driver). SRAM timing and power rest on the kit's
typical-only SRAM view and the specification's 2.5 mW per SRAM, so those
figures are estimates.

| target | limit | result | run |
|---|---|---|---|
| sustained throughput, uniform load | 94% or more | 100% at every output | sign-off bench, `test=workload` |
| request to grant, uncontended | at most 4 cycles | 4 cycles | sign-off bench, `test=workload` |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, coverage passes, 28 of 30 and 19 of 20 caught | sign-off bench, coverage, mutants |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 0 ps or better | +40.1 ps (func), +5,393.9 ps (shift) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | 0 ps or better | +6.4 ps worst (shift, FF), +10.4 ps in func at FF | sign-off slack |
| port budgets | the specification's delays | not judged with propagated clocks, since the audit did not end (see State), but sdc, constrained and exceptions pass early on the final DEF | sign-off sdc, constrained, exceptions |
| port registers | within 30 ps of the mean arrival at every corner | -8.0 to +21.9 ps at SS, -6.8 to +20.5 at TT, -7.7 to +20.3 at FF, with no verdict from sign-off's clocks check | `make check-clock-tree` on the final SPEF |
| clock-pin slew | 60 ps at TT | 35.1 ps at TT, 48.7 at SS, 27.8 at FF | `make check-clock-tree` on the final SPEF |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | pass, 511 port buffers at ports that meet logic and one at each of the 64 scan ports | sign-off electrical |
| starting utilization | 46% | 45.8% at the floorplan with padding, 49.6% routed | `make check-floorplan`, sign-off size |
| outline | about 5:1, die at most 23,650 um2 | core 4.97:1, die 334.314 x 70.740 um (23,649.4 um2), goals pass | `make check-floorplan`, sign-off size figures |
| SLVT share | 32% of cells or less | 2.70% (1,666 of 61,593) | `make check-vt-share` |
| clock insertion | 350 ps or less | 328.9 ps at SS, 247.1 at TT, 201.8 at FF | `make check-clock-tree` on the final SPEF, with the check's functional driver |
| clock skew | 80 ps or less | 38.7 ps at SS, 32.9 at TT, 33.6 at FF | `make check-clock-tree` on the final SPEF, with the check's functional driver |
| static IR drop, 2.5 mW per SRAM | 3% per rail | 1.86% on VDD, 1.58% on VSS | sign-off ir |
| scan chains | at most 600 flops | 32 chains, at most 334 flops, all shift | `make scanshift` |
| clock nets above the last buffer level on M6 and M7 | 0 exceptions | 0 on 51 nets | `make check-rules` |
| padding on cells with five or more signal pins | 0 exceptions | 0 on 26,223 cells | `make check-rules` |
| one track in four empty on M6 and M7 | 0 exceptions | 0 | `make check-rules` |
| routing | no overflow, no router violations | 27 tracks over the adjusted capacity at the route that detailed routing follows, on edges that all keep free tracks (open), and 0 violations | flow log, sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | pass (32,477 markers of stock classes), LVS pass | sign-off drc, lvs |
| placed cells | about 50,000 (estimate) | 61,593 placed, 44,376 logic cells, 8,901.2 um2 | sign-off size |
| power at TT | none | 78.2 mW, 57.1 mW of it in the SRAMs (estimate) | sign-off power |

`OUTSTANDING` is 4, the value nearest the planned cell count. The placed
count is above the estimate because the scheduling unit and the hold cells
at the input ports are larger than planned (the plan, section Sizes and
margins). The design is neither padded nor cut.

## Using the repository

The test command is `make ci`. `.ci/run` installs what it uses and calls it.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants, the documents, the four-state simulation on the RTL, synthesis and its equivalence proof, placement and the placed-design check, equivalence of the placed netlist, early sign-off on the placed DEF, the floorplan check and the checks' self-test |
| `make sim` | every bench run on the RTL |
| `make sim-fourstate`, `make sim-random-start` | every bench run in four states, and the reset run from four random start states |
| `make model` | the two Murphi models, outside CI (needs the rumur package) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make floorplan place cts route final` | the layout flow, stage by stage, with the hold ECO after the detailed route; a stage runs again only when the content of its inputs or settings changes |
| `make signoff` | the layout to GDS, the project's checks, the views and the pin order, then the whole sign-off command |
| `make checks`, `make fourstate`, `make scanshift` | the rule report and the floorplan, SLVT and clock tree checks, the four-state simulation of the netlist, and the scan shift through every chain |
| `make views` | the hand-off views in build/views, then their check |
| `make pin-order` | the pin order for both neighbours, from the final layout |

The flow and the sign-off command each need about 8 cores. Two whole
sign-off runs and a shorter one side by side ran out of the build machine's
47 GB, so whole runs go one at a time. A rebuild of layout-18 took 6 minutes
from synthesis to GDS, and in the run of layout-19 every sign-off
check outside the timing audit had its verdict 18 minutes after the command
started. The audit itself takes 7 h 10 min in func and about 8 h 20 min in shift (Layout-18, the first
release layout, and Layout-19, the release layout, in the run records), so
`--only` without sdc, constrained, exceptions and clocks is the practical
run between layouts.

## Tools

The project needs `signoff`, the sign-off command, which runs its own open
tools. The synthesis, layout, simulation and equivalence tools, their
versions and the make include that names them are in `tools/README.rst`.
The flow is OpenROAD-flow-scripts with the project's hooks, and pictures and
the GDS merge use OpenROAD and KLayout. CI also needs Python 3 with docutils
and `bc`, which `.ci/run` installs.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | the specification of the ports and registers |
| `doc/plan.rst` | the plan, with the floorplan, clocking, budgets and verification |
| `doc/design_review.rst` | the review tables of the plan and of the closure |
| `doc/integration.rst` | the notes for chip integration |
| `doc/pin_order.csv` | the pin order of layout-18 and layout-19, which are the same, written by `make pin-order` |
| `runs/runs.csv`, `runs/*.rst` | the table of runs and the record of each run that decided something |
