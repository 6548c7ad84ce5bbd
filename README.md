# Marsala-XBAR

Marsala-XBAR is one slice of the radix-64 switch's crossbar plane. It takes
64 ingress links on its north edge and drives four egress links on its south
edge, with a 32-cell buffer of two 64x64 two-port SRAMs behind each output. A
round-robin scheduler grants an input a four-beat write window only against a
free slot in the output's buffer, and each output drains its cells to its
egress one cell per credit. The block is flat, one level named
`marsala_xbar`, on ASAP7 at 1.0 GHz.

![placed layout of layout-9](runs/place_scheduling.png)

The picture is the placement of layout-9: the input slices along the north
edge, the four SRAM pairs on the south edge, and the scheduling unit between
the pairs of outputs 1 and 2.

## State

The block is **not signed off**. The RTL is frozen at commit 403ed43, with
8,143.1 um2 of cells and a core of 329.99 x 66.42 um at 46% utilization
(`doc/plan.rst`, Floorplan). The specification, the models and the
testbench are complete at full size, and the bench, coverage and mutant
checks pass. The design places with setup met at the slow corner and a
clock tree within its insertion and skew limits. The first detailed route
(layout-13) did not close: it ended with 5,252 router violations and 21 open
nets, because the global route still overflows over the SRAM columns of
outputs 2 and 3.

The whole sign-off ran to its verdict on layout-13 (`runs/signoff_second.rst`),
which predates the freeze. It printed SIGNOFF FAIL after 190 minutes. Setup
met in both modes at every corner on extracted parasitics, and the function,
equivalence, structure, power and grid checks passed on the final netlist.
Routing, DRC, LVS, static IR drop, hold at a scan input, slew on 29 pins,
port buffers and the reset crossing did not. The timing audits behind the
sdc, constrained, exceptions and clocks checks had not finished after 180
minutes. Each miss stands in `signoff/pending` with its figure. The layout
of the frozen RTL, with the reset bypass, an SRAM power grid and buffered
scan inputs, is described in `runs/layout14.rst`.

## Targets and results

The figures below come from commit 9bb6bbd and the runs named in the last
column (records in runs/). Layout figures before routing use placement
parasitics, and SRAM paths rest on a typical-only timing view, so they are
estimates.

| target | limit | result | run |
|---|---|---|---|
| sustained throughput, uniform load | 94% or more | 100% (lowest of the four outputs) | bench `test=workload` |
| request to grant, uncontended | 4 cycles | 4 cycles | bench `test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 runs pass, 100% and 100%, 28 of 30 and 19 of 20 | `signoff run --only design,bench,coverage,mutants` on the frozen RTL |
| setup at SS, 5% OCV, 30 ps uncertainty | 0 ps or better | +48.1 ps placed, +40.6 ps after the trial tree, +10.4 ps at global route; met at every corner in sign-off | layout-13, first sign-off run |
| hold at SS and FF | 0 ps or better | -12.3 ps worst (shift, FF), at one or two scan input endpoints per mode and corner | first sign-off run |
| starting utilization | 46% | 45.8% at the floorplan | layout-13 |
| aspect ratio | about 5:1 | 4.97:1, core 21,925 um2 | layout-13 |
| SLVT share | 32% or less | 10.9% | layout-13 routed |
| clock insertion at SS | 350 ps or less | 238.6 ps (placement estimate) | layout-13 routed |
| clock skew at SS | 80 ps or less | 72.1 ps (placement estimate) | layout-13 routed |
| scan chains | at most 600 flops | 32 chains, at most 334 flops | layout-13 |
| padding and reserved tracks | zero exceptions | zero | layout-13 routed |
| clock nets on M6 and M7 above the leaf level | zero exceptions | 83 exceptions on 13 nets | layout-13 routed |
| global route overflow | none | 7,428 tracks | layout-13 |
| router violations | none | 5,252, with 21 open nets | layout-13 |
| static IR drop, 2.5 mW per SRAM | 3% per rail | 8.49% on VDD, 7.54% on VSS, worst in the SRAM columns | first sign-off run |
| placed cells | about 50,000 (planned) | 44,606 synthesized (8,431 um2), 61,041 after the tree with hold repair | synthesis at 5fefc6e, layout-13 |

`OUTSTANDING` is 4, the value nearest the planned cell count. The planned
size is corrected in the plan, because the scheduling unit and the hold
cells at the input ports are larger than planned. The design is neither
padded nor cut.

## Using the repository

The test command is `make ci`. `.ci/run` installs what it uses and calls it.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants, the documents, the four-state simulation on the RTL, synthesis and its equivalence proof, placement and the placed-design check, equivalence of the placed netlist, early sign-off on the placed DEF, the floorplan check and the checks' self-test |
| `make sim` | every bench run on the RTL |
| `make sim-fourstate`, `make sim-random-start` | every bench run in the team's simulator in four states, and the reset run from four random start states of the slice |
| `make model` | the two Murphi models, outside CI (needs the rumur package) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make floorplan place cts route final` | the layout flow, stage by stage, each stage restarting only when the content of its inputs or settings changes (stamps in build/stamps) |
| `make signoff` | the layout to GDS, the whole sign-off command, and the project's own checks |
| `make checks`, `make fourstate`, `make scanshift` | the project's own layout, four-state and scan shift checks |
| `make pin-order` | the pin order for both neighbours, from the final layout |
| `make views` | the hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC) in build/views |

The specification of the ports and registers is in `doc/interface.rst`, the
plan with its floorplan and clocking in `doc/plan.rst`, the review table in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.
`runs/runs.csv` is the table of runs. Which tool runs each step, and the
tool-specific make include, synthesis script and log excerpts, are in
`tools/README.rst`.
