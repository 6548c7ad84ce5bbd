# Marsala-XBAR

Marsala-XBAR is one slice of the radix-64 switch's crossbar plane. It takes
64 ingress links on its north edge and drives four egress links on its south
edge, with a 32-cell buffer of two 64x64 two-port SRAMs behind each output. A
round-robin scheduler grants an input a four-beat write window only against a
free slot in the output's buffer, and each output drains its cells to its
egress one cell per credit. The block is flat, one level named
`marsala_xbar`, on ASAP7 at 1.0 GHz, and the chip places it 128 times.

![routed layout of layout-20](runs/route_release11.png)

The picture is the routed layout of release 1.1, layout-20: the input
slices along the north edge, the four SRAM pairs on the south edge, and the
scheduling unit between the pairs of outputs 1 and 2.

## State

Release 1.1 is layout-20, built by `make signoff` from a clean checkout of
commit f0d4255, and every figure below comes from that build. It gives the
neighbours' inputs a 25 ps minimum delay and repairs their hold with one
delay cell a bit, which took the hold cells from 11,070 to 4,866, and those
on input port paths from 9,284 to 4,370, with every target of release 1.0
still met. The later commits change records, documents and the hold terms
script, which the layout does not use. The block
is **not signed off**. Sign-off's four checks behind its timing audit have
no verdict, since the audit outlasts a run on the build machine, and the
global route overflow stays open at 19 tracks. Release 1.0 is layout-19 at
commit 2cc12ed, which still rebuilds it.

| item | best figure | cause |
|---|---|---|
| sign-off sdc, constrained, exceptions, clocks | no verdict, while the project's `make check-constraints` and `make check-clock-tree` pass on the final SPEF | the timing audit at SS needs over 8 hours a run (Layout-20, release 1.1, in the run records) |
| global route overflow | 19 tracks over the adjusted capacity at the route that detailed routing follows, on edges that all keep free tracks, and 0 router violations | the mux groups' wires crowd over the SRAM columns at the outer edges of the SRAM pairs (Layout-19, release 1.0, in the run records) |

Hold at FF keeps only 0.05 ps, at an SRAM's write data pin. The overflow
and setup of layout-20 rest on one build, because neighbouring settings of
the hold repair moved them by up to 30 tracks and 60 ps (Hold at the input
ports, in the run records).

## Targets and results

Every figure below is of layout-20, which `make signoff` built from a
clean checkout of commit f0d4255 (Layout-20, release 1.1, in the run
records). Its layout comes from commit 528116d, and the later commit
changes only a check's message. Sign-off figures come from that run and
from the `--record` run on the same build. SRAM timing rests on the kit's
typical-only SRAM view, and the power and drop take each SRAM at that
view's internal power plus the specification's 2.5 mW, about 7.1 mW, so
those figures are estimates. The drop is therefore measured above the
required load.

| target | limit | release 1.1 (layout-20) | release 1.0 (layout-19) | run |
|---|---|---|---|---|
| sustained throughput, uniform load | 94% or more | 100% at every output | 100% | sign-off bench, `test=workload` |
| request to grant, uncontended | at most 4 cycles | 4 cycles | 4 cycles | sign-off bench, `test=workload` |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | every bench run passes, coverage passes, 28 of 30 and 19 of 20 caught | 11 of 11 runs, coverage passes, 28 of 30 and 19 of 20 caught | sign-off bench, coverage, mutants |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 0 ps or better | +29.2 ps (func), +5,389.6 ps (shift) | +40.1 ps, +5,393.9 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | 0 ps or better | +0.05 ps worst, at FF in both modes at an SRAM write data pin, +12.7 ps in func at SS | +6.4 ps worst (shift, FF) | sign-off slack |
| port budgets | the specification's delays | not judged with propagated clocks, since the audit does not end (see State), while `make check-constraints` passes | the same | `make check-constraints` |
| port registers | within 30 ps of the mean arrival at every corner | -9.4 to +18.8 ps at SS, -7.6 to +16.4 at TT, -7.7 to +15.6 at FF | -8.0 to +21.9 ps at SS | `make check-clock-tree` on the final SPEF |
| clock-pin slew | 60 ps at TT | 34.8 ps at TT, 48.5 at SS, 29.3 at FF | 35.1 ps at TT | `make check-clock-tree` on the final SPEF |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | pass | pass | sign-off electrical |
| starting utilization | 46% | 45.8% at the floorplan with padding, 47.3% routed | 45.8%, 49.6% routed | `make check-floorplan`, sign-off size |
| outline | about 5:1, die at most 23,650 um2 | core 4.97:1, die 334.314 x 70.740 um (23,649.4 um2) | the same | `make check-floorplan`, sign-off goals |
| SLVT share | 32% of cells or less | 2.67% (1,476 of 55,354) | 2.70% | `make check-vt-share` |
| clock insertion | 350 ps or less | 329.7 ps at SS, 251.0 at TT, 207.2 at FF | 328.9 ps at SS | `make check-clock-tree` on the final SPEF |
| clock skew | 80 ps or less | 37.9 ps at SS, 36.5 at TT, 38.5 at FF | 38.7 ps at SS | `make check-clock-tree` on the final SPEF |
| static IR drop, 2.5 mW per SRAM | 3% per rail | 1.86% on VDD, 1.58% on VSS, with each SRAM at about 7.1 mW | 1.86% on VDD, 1.58% on VSS | sign-off ir |
| scan chains | at most 600 flops | 32 chains, at most 334 flops, all shift | the same | `make scanshift` |
| manufacturability rules | 0 exceptions to each | 0 on 51 clock nets, 0 padding, 0 reserved tracks | the same | `make check-rules` |
| routing | no overflow, no router violations | 19 tracks over the adjusted capacity at the route that detailed routing follows, on edges that all keep free tracks (open), and 0 violations | 27 tracks, 0 violations | flow log, sign-off routing |
| DRC and LVS | no class of error beyond a stock block's | pass (32,827 markers of stock classes), LVS pass | pass, LVS pass | sign-off drc, lvs |
| hold cells on input port paths | at most 4,642 | 4,370 of 4,866 hold cells | 9,284 of 11,070 | `scripts/port_hold_cells.py` on the final netlist |
| placed cells | about 50,000 (estimate) | 55,354 placed, 44,520 logic cells, 8,396.5 um2 | 61,593 placed, 8,901.2 um2 | sign-off size |
| power at TT | none | 78.2 mW, 57.1 mW of it in the SRAMs, each at its Liberty view's power plus 2.5 mW (estimate) | 78.2 mW | sign-off power |

`OUTSTANDING` is 4, the value nearest the planned cell count. The placed
count is above the estimate because the scheduling unit is larger than
planned (the plan, section Sizes and margins). The design is neither padded
nor cut.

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
| `make checks`, `make fourstate`, `make scanshift` | the rule report, the floorplan, SLVT, clock tree and constraints checks, the four-state simulation of the netlist, and the scan shift through every chain |
| `make port-hold-terms` | the hold requirement at the input port registers split into its terms, per input group at FF and SS |
| `make views` | the hand-off views in build/views, then their check |
| `make pin-order` | the pin order for both neighbours, from the final layout |

The flow and the sign-off command each need about 8 cores. Two whole
sign-off runs and a shorter one side by side ran out of the build machine's
47 GB, so whole runs go one at a time. The layout of release 1.1 took
about 8 minutes from synthesis to GDS, and in its `make signoff` every
sign-off check outside the timing audit had its verdict about 10 minutes
after the command started. The audit itself needs over 8 hours (Layout-20,
release 1.1, in the run records), so `--only` without sdc, constrained,
exceptions and clocks is the practical run between layouts.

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
| `doc/pin_order.csv` | the pin order of layouts 18 to 20, which are the same, written by `make pin-order` |
| `runs/runs.csv`, `runs/*.rst` | the table of runs and the record of each run that decided something |
