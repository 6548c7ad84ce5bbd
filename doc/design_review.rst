Marsala-XBAR design review
==========================

Marsala-XBAR is a 64-input, four-output crossbar slice with a 32-cell buffer
behind each output, built flat on ASAP7 at 1.0 GHz. Its plan was reviewed
before any design work.

The plan and the requirements went to reviewers who had no part in the plan.
They worked concrete cases through it step by step (area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards), recomputed its budgets, and reported only the
faults they could show with a failing case. The plan was then fixed. A second
review of the corrected plan, done the same way, found five more cases. Two
more rows come from the layout runs, the closure table holds the findings of
the review of the first full pass, with one independent review of the
floorplan change that followed, and the last table those of the review of
release 1.1's input minimum.

The tables list the first review's findings (DR), its lesser points (L), the
second review's cases (R2), the layout's findings (LY), the closure
review's findings (CL) and the input minimum review's findings (IM). The last column
names what covers each row: bench runs by their ``test`` name, the two Murphi
models, the project's checks by their make target, and layout runs by their
name in the run records. Every bench run named passes on the RTL with
``OUTSTANDING`` at 4. Layout-20 is the layout of release 1.1, and layout-19
was that of release 1.0.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - After reset every output's clock gate is off, so credits that the
       egress gives while the slice is idle are lost, and the output fills
       its buffer and stops. Gated flops also miss the synchronous reset, and
       a gate closing with the last beat leaves ``egr_valid`` at 1.
     - high
     - The credit register and counter run on the free clock. The gate is
       forced on in reset, opens with the write schedule and closes one
       cycle after the last egress beat. Every enable term comes from the
       unit's own registers.
     - ``test=backpressure`` (credits given while idle after reset),
       ``test=reset`` (a reset in each beat of an egress cell), the
       reference model's check that every cell has an egress credit and
       exactly four beats, ``make fourstate``
   * - DR-2
     - An output is disabled in mid-cell with a granted cell three cycles
       away. With its clock stopped, ``egr_valid`` stays at 1, the granted
       beats are lost, and the slot and the ingress credit never return.
     - high
     - A disable stops new data grants only. Granted cells are written and
       stored cells drain.
     - ``test=disable``, which ends with every slot free and every credit
       returned
   * - DR-3
     - A command that disables output 0, or one that arrives while output 0
       is full, never gets a reply slot or window. The management unit keeps
       it, and the command that would re-enable output 0 cannot get in.
     - high
     - One slot of output 0 is kept for replies, and replies ignore the
       output enable.
     - ``test=disable`` (output 0 full, then disabled and re-enabled by
       management), ``test=registers``, the deadlock check of
       ``model/protocol.m`` with a disable and an enable by command
   * - DR-4
     - Output 1 grants input 1 every four cycles, and output 0 finds input 1
       busy at each of its own turns, so it never serves input 1.
     - high
     - An output claims a busy round-robin choice, and only claiming outputs
       may grant a claimed input. The conflict priority moves past the
       winner only when a conflict is decided.
     - ``model/sched_pipeline.m`` (bound of 38 cycles, and this starvation
       when the claims are taken out), the busy input pattern of
       ``test=fairness``, the busy rounds of ``test=search`` and the
       model's longest-wait trace replayed in ``test=claims``
   * - DR-5
     - The platform's SRAM model has single-port pins, so the two-port
       wrapper does not elaborate, and it ORs each write into the old word,
       so a reused slot reads back old and new data mixed.
     - medium
     - The project writes its own two-port model from the Liberty pin list
       and ties the write mask high. SRAM timing is marked as an estimate.
     - ``test=workload`` on the RTL, and sign-off gatesim on layout-19,
       every run on the synthesized and the final netlist (22 of 22)
   * - DR-6
     - With the AND gating in the slices, 275 wires leave each 5 um strip for
       the middle band, 91% of its vertical tracks.
     - high
     - The AND-OR is done in the mux groups, and each slice sends about 78
       wires.
     - global route of layout-9, with 6% of its overflow within 1.5 um of
       the band edge (see LY-2), and the placement pictures of layout-5 and
       layout-9
   * - DR-7
     - The scheduling unit (about 1,350 um2) in the middle band spreads over
       160 to 250 um and adds 100 to 200 ps of wire to its one-cycle loop.
     - medium
     - The unit is placed between the SRAM pairs of outputs 1 and 2,
       reaching up into the middle band. It came out at 2,819 um2. Its
       region was first a T sized for a density of 0.75, 109 um wide in the
       middle band. Since layout-15 outputs 1 and 2 each stand 14 um further
       out, and the region is one block of 77.8 x 42.5 um (CL-1).
     - placed timing of layout-9 at SS, +51.0 ps with 25 to 30 gate levels
       and 250 to 390 um of wire, +4.2 ps after the trial tree. On extracted wires of layout-13 the
       whole sign-off measured +48.0 ps at SS, from ``u_sched.incoming_q``
       to ``u_sched.mask_q`` (Second whole sign-off run, in the run
       records).
   * - DR-8
     - Every sink is about 320 um of wire from the west pin, which gives 325
       to 375 ps of insertion against 350 ps. The default clock wire model
       would hide this.
     - medium
     - The tree is estimated with the M6 and M7 wire values and measured on
       a trial tree before the outline is frozen, with a driver per SRAM.
       The planned trunk missed both limits when it was built (CL-5), so
       the flow's tree builder makes the tree.
     - ``make check-clock-tree-placed`` on the trial tree of layout-9, 239.2
       ps and 71.0 ps at SS, 258.1 ps and 77.9 ps with the functional SDC,
       148.1 ps and 41.3 ps at FF, each SRAM on its own ``BUFx12f``. On
       extracted wires of layout-19, ``make check-clock-tree`` read 328.9 ps
       and 38.7 ps at SS with the flow's tree (CL-5).
   * - DR-9
     - A 50 ps input minimum counted from the ideal clock would need about
       120 ps of hold buffering on each of the 4,481 north input bits.
     - medium
     - Not accepted as reported. The budgets count from the mean clock
       arrival at the port registers, so hold needs only a register's offset
       from the mean, its hold time and 8 ps. The minimum was later lowered
       to 0 ps for R2-5.
     - hold cells on input port paths, 8,365 of 10,962 on the trial tree of
       layout-9. In the whole sign-off on layout-13, hold at FF
       missed only at a scan input (-12.3 ps), which now has a port
       buffer.

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L-1
     - A management credit at a latency of its own could meet a data credit
       for input 0 in one cycle.
     - low
     - Every window's credit comes ``CREDIT_LAG`` after its grant, and grants
       on one input are at least four cycles apart.
     - ``test=registers`` (a data and a management request from input 0 in
       one cycle), the reference model's check of every ``ing_credit``
   * - L-2
     - A second management request before the first one's grant has no
       defined outcome.
     - low
     - At most one is outstanding. One sent before the previous
       ``gnt_mgmt`` is on the pins is dropped and sets
       ``ERROR_FLAGS.MGMT_REQUEST``.
     - ``test=errors`` (a second request while one waits)
   * - L-3
     - A reset too short to reach every register, and ready signals that
       fall late.
     - low
     - ``RESET_CYCLES`` gives at least two internal reset edges, and
       ``ing_ready`` and ``egr_ready`` fall on the first.
     - ``test=reset``, ``test=testmode``, ``make fourstate`` on the RTL and
       the synthesized netlist
   * - L-4
     - A framing error found in the slice must reach the write stage to drop
       the cell.
     - low
     - Each chain carries an error bit, through both chain registers. The
       cell is dropped, its slot freed and the error counted.
     - ``test=errors`` (framing faults of each kind on data and commands),
       the bad cell of ``model/protocol.m``
   * - L-5
     - ``OUTSTANDING`` moves the cell count by only about 1%, so it cannot
       correct a far-off size estimate.
     - low
     - It is set between 4 and 12 after the first synthesis. If the count is
       still far from 50,000, the planned size is corrected.
     - the first synthesis (46,947 standard cells) and layout-9 (56,217
       placed). ``OUTSTANDING`` is set to 4 and the planned size is
       corrected to about 56,000 placed cells.
   * - L-6
     - SLVT cells used freely would spend the 32% share.
     - low
     - SLVT is used only where a path needs it, LVT everywhere else.
     - SLVT share at layout-9, 17.6% placed and 12.6% after the trial tree.
       ``make check-vt-share`` on routed layout-19, 2.70%.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R2-1
     - Output 1 claims input 0, which is busy, then gives its last slot to
       input 6, and its egress stops giving credits. Input 0 is shut out of
       the other outputs and the management unit, and a disable of output 1
       leaves the claim in place, so only a reset recovers.
     - high
     - A slot is reserved when the claim is placed, and claims are served
       first. Disabling an output drops its claim and releases the slot.
     - ``model/sched_pipeline.m`` (slots, claims and credits add up while
       output 1 changes its enable), the full output and held claim patterns
       of ``test=fairness``, the last free slot reserved for a busy choice on
       every output in ``test=claims``, ``test=disable``
   * - R2-2
     - In a reset of two internal edges, the egress launches a credit before
       it sees ``egr_ready`` fall, and the slice captures it as it leaves
       reset. The egress then gives all its credits again, and the slice
       later sends a cell into a full buffer. A stale request makes an
       unexpected grant the same way.
     - high
     - Both ready signals stay low for ``READY_DELAY`` cycles after internal
       reset ends, and every input behind a ready signal is discarded while
       it is low.
     - ``test=reset``, with neighbours that take the full
       ``NEIGHBOUR_RESPONSE``
   * - R2-3
     - Outputs B and C claim input i in turn. Output A finds i claimed rather
       than busy, places no claim and never serves it.
     - high
     - An output also claims its choice when it passes over it because of
       another target's claim. The pipeline model checks the bound with three
       outputs.
     - ``model/sched_pipeline.m`` with three outputs, the alternating claims
       pattern of ``test=fairness``
   * - R2-4
     - Each cell dropped for its framing kept its ingress credit, so after as
       many errors as credits the input could send nothing until a reset. On
       input 0 that also ends management access.
     - high
     - The slice returns exactly one credit per granted window, whatever
       arrives in it, and the ingress spends one per window.
     - ``test=errors``, the conservation of windows against ``ing_credit``
       in ``model/protocol.m``
   * - R2-5
     - The 50 ps input minimum leaves nothing for the neighbours' launch skew
       and OCV. A neighbour register clocked 20 ps early brings its data at
       24 ps, so hold passes at block sign-off and fails on the chip.
     - medium
     - The SDC sets a 0 ps input minimum, and the hold buffers this needs
       are counted in the north band's area.
     - hold cells on input port paths, 8,365 on the trial tree of layout-9
       and 9,284 on layout-19, against an allowance of 8,962. Sign-off hold
       on layout-19 is +6.4 ps worst, at FF in shift.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - LY-1
     - On the netlist with the placeholder scheduling unit, the chain into
       output 1's write register misses by 5.5 ps at placement (layout-4).
       With the slices held at their pins the chains carry the full 296 um,
       and after the trial tree the worst misses by 91.3 ps (layout-5):
       a select register with a fanout of 30, an AND-OR in each of six mux
       groups and the output unit's clock 33 ps early.
     - high
     - The plan's own fallback. Every chain is cut at the centre of the row
       (``far_partial_q`` in group 4 or 3) and at the output unit
       (``near_partial_q``), 525 flip-flops, so no chain path crosses more
       than four mux groups. The earliest egress moves from 10 to 11 cycles
       after the grant, and ``CREDIT_LAG`` stays.
     - placed timing of layout-9 (every path meets), every bench run, with
       the reference model's earliest egress at 11 cycles. Setup met at
       every corner on extracted wires of layout-13 and layout-19.
   * - LY-2
     - The global route of layout-9 overflows on 43,633 tracks, nearly all
       on M2, M4 and M6, and 82% of it over the columns of outputs 0, 1 and
       2. The SRAM view blocks M1 to M4, so over 28 of the 67.5 um a wire
       crossing an SRAM column east or west has only M6, of which a quarter
       is reserved. The plan's cut count took M4 over the full height.
     - high
     - The SRAM pairs of outputs 1 and 2 moved outward, and M4 keeps its
       margin only inside the pairs (CL-1). The route that detailed routing
       follows
       has 27 tracks over the adjusted capacity on layout-19, all on edges
       with free tracks, and stays open.
     - the global route of layout-9 and every later one, and layout-19
       (0 router violations)

Closure review
--------------

The first full pass, routed and signed off once with misses, was reviewed
for the causes of its misses. CL-11 is the independent review of the
floorplan change made for CL-1, and CL-12 that of the change of clock plan
made for CL-5.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CL-1
     - Detailed routing started from a global route with 6,333 tracks of
       overflow (``-allow_congestion``) and left 4,137 violations, which
       showed as the routing, DRC, LVS and parasitics misses (layout-14).
     - high
     - The scheduling unit's wings over the pairs of outputs 1 and 2 had
       pushed mux groups 3 and 4 out of the middle band. Outputs 1 and 2
       each move 14 um outward so the unit needs no wings, and each far
       chain register sits on its output's side. ``-allow_congestion`` is
       gone from the flow. M4 keeps its routing margin inside the SRAM
       pairs alone, and the design is routed afresh after the setup repair.
     - layout-15 (85 tracks over the adjusted capacity, none short of
       tracks, and 0 violations after detailed routing), and layout-19 (27
       tracks at the route that detailed routing follows, all edges with
       free tracks, 0 violations). The 27 stay open in ``signoff/pending``.
   * - CL-2
     - The timing audit behind the sdc, constrained, exceptions and clocks
       checks did not end within 180 minutes in either mode.
     - high
     - A search from one input costs 2.3 to 3.5 s at SS in a whole run,
       about the same for every input, because the timer walks the path records at every
       endpoint. Its clock reconvergence pessimism removal keeps a clock
       record for each register, which makes 21.7 million path records,
       and a search takes 0.08 s with the removal off. No input gates or
       selects the clock, and sign-off needs the removal, so nothing in the
       design or the SDC can be changed to shorten it. The audit makes two
       passes over the ports, 7 h 10 min in func and about 8 h 20 min in
       shift, and every whole run of
       layout-18 was stopped before the audit ended, since runs on the
       build machine end within 8 hours. The whole run of layout-19 was
       ended in the audit when the machine ran out of memory.
       Alone on the machine, the first passes took 3 h 28 min in func and
       3 h 53 min in shift, and 3 h 27 min and 3 h 47 min in a fifth whole
       run, on layout-19, which was stopped after 7 hours in the second passes.
       At its rates the shift audit needs about 8 h 20 min, so ``patience``
       is 10, and the four checks stay in ``signoff/pending`` with the
       measured time.
     - Cost of the timing audit at SS on layout-13 (its sections Time per
       port and Where the time goes, on layout-18) and Layout-18, the first
       release layout, and Layout-19, release 1.0 (run records),
       with the early run on the final DEF
       for sdc, constrained and exceptions, and ``make check-clock-tree``
       for the clock-pin slew and the port registers' offsets
   * - CL-3
     - 347 ports met logic with no buffer, and buffering all 5,014 ports
       raised the overflow from 6,333 to 35,250 tracks.
     - high
     - A buffer at the pin of each port that meets logic, 511 in all
       (``flow/port_buffers.tcl``). Ports that meet only registers keep
       their direct connection.
     - layout-15d (overflow 85 tracks), sign-off electrical on layout-15
   * - CL-4
     - About 8,400 hold cells on the input port paths in the north band.
     - medium
     - A port lead on their own taps saved 259 to 920 hold cells at the
       tree but went with the built trunk, which missed its limits. Longer
       hold cells only gave more cells (``HB4xp67`` alone 9,268, ``HB3`` and
       ``HB4`` 11,033 with a miss of 47.7 ps), so ``HOLD_CELLS`` stays
       ``HB*xp67*``. The miss comes from the reference register and the
       derates on the whole latency, not from a late port register, which
       sits 0.8 ps from the mean on the flow's tree. Routed, the flow's
       tree of layout-14 took 11,208 hold cells against 9,874 for the
       trunk with its port taps, 1,334 more. On the release layout the
       4,982 port registers lie -8.0 to +21.9 ps from the mean at SS, and
       9,284 hold cells sit on input port paths, 3.6% over the plan's
       allowance of 8,962.
     - Planned clock tree on layout-14 (run records), trials and port
       register offsets at SS and FF, and ``make check-clock-tree`` on the
       release layout
   * - CL-5
     - The clock tree is the flow's stock builder, not the planned trunk,
       with 72.1 ps of skew and 83 clock-layer exceptions.
     - high
     - The planned trunk was built by script (``CLOCK_TRUNK = 1``) and
       routed. On extracted wires it reached 368.6 ps of insertion and
       84.8 ps of skew at SS, so the plan now keeps the flow's tree, with
       the SRAM drivers and the upper nets routed first on M6 and M7.
     - Planned clock tree on layout-14 (run records), and ``make checks``
       on the release layout on extracted parasitics (insertion and skew
       at SS, TT and FF, clock layers 0 exceptions)
   * - CL-6
     - Static IR drop 8.49% on VDD and 7.54% on VSS against 3%.
     - high
     - The SRAMs' M5 grid brought it to 1.59% and 1.58%. Its M8 straps then
       move up by six M6 periods, clear of every SRAM edge, so that no
       stack lands on a reserved track.
     - Static drop with a grid over each SRAM (run records), and sign-off
       ir on layout-16 and the release layout (1.86% on VDD, 1.58% on VSS)
   * - CL-7
     - The outline was recomputed from each netlist at 46%.
     - medium
     - The frozen core and die are in ``flow/config.mk``, and the outline
       script stops on any other die (FLW-920).
     - ``make check-floorplan`` (outline item), with two failing cases in
       the check self-test
   * - CL-8
     - Flow stages restarted by file date.
     - medium
     - Each stage has a stamp of the sha256 of its inputs and settings,
       rewritten only when they change (``scripts/stamp.py``), and names
       each input by its path inside the checkout.
     - Restarting stages by content (run records): new dates restart no
       stage, a comment in the tool include restarts no synthesis, and a
       changed SDC restarts synthesis and the layout, which came out the
       same byte for byte
   * - CL-9
     - The pending row on the locked cell figure is not a miss.
     - low
     - Row removed. The locked figure is a ceiling.
     - signoff/pending
   * - CL-10
     - Four mutants survive.
     - medium
     - The interface specification states the full counter's outcome, and
       ``test=errors`` drives request streams on every pair. ``test=testmode``
       checks ready in test mode. For the clock-gate enable stuck at 1,
       ``test=backpressure`` checks that an idle output keeps its credits,
       the one idle behaviour that the specification names. The
       gate's other effect is power alone, and sign-off's bench may not
       reach inside the design. For it and two others, the bench plan says
       why no pin shows the change.
     - sign-off mutants, 28 of 30 and 19 of 20 caught (plan, section
       Verification, Mutants)
   * - CL-11
     - Review of the CL-1 change. A buffered output port lost its net's
       name to the netlist writer, an unmatched far register went west
       without a word, the wings could come back silently, and the plan's
       far-part budget and the floorplan check's centre tolerance had not
       followed the move.
     - high
     - The port keeps its net. The flow stops on an unmatched chain
       register (FLW-911, FLW-912) and warns when wings are needed
       (FLW-913). The plan gives the far part's two legs.
     - layout-16 and the release layout (``make check-floorplan``, with
       the case ``no_spread`` in the self-test)
   * - CL-12
     - Review of the CL-5 change. The decision rested on one build of the trunk,
       with unrepeated branch nets and two unfinished routes. The plan
       still described the trunk and not the tree in use. Output 3's gated
       subtree and SRAMs come 20 to 30 ps after the mean, with every SRAM
       driver at the largest size. The clock tree check left ``scan_clk``
       free and ``clk`` undriven, two errors of about 20 ps that cancel at
       the latest sink. The hold cost of the kept tree and the mean arrival
       that the chip must match were not given.
     - medium
     - The plan describes the tree in use first, with output 3 as its
       first place to gain margin, and the trunk as a rejected option with
       the limits of its trial. The check drives ``clk`` as the functional
       SDC does and holds ``scan_clk`` at 0. CL-4 gives the routed hold
       cost, and the integration notes give the register mean per corner.
       Output 3's subtree is left as it is, since the tree meets its limits.
       The trunk stays behind ``CLOCK_TRUNK`` so that its trial can be
       repeated.
     - plan, section Clock tree, and ``make check-clock-tree`` on
       layout-19 (Layout-19, release 1.0, section Clock tree check
       with the functional driver)

Input minimum review
--------------------

Release 1.1 gives the functional inputs a non-zero minimum delay, a change
to the interface. Before the release layout was built, a reviewer with no
part in it worked corners, the port registers' offsets and the neighbours'
view through the specification, the plan and the change, first with a
20 ps draft and then with the 25 ps that was built. The IM rows are those
findings. The draft placed the reference register 4.8 ps ahead of the
mean, because it split the clock arrival in a way that the clock mux's two
arcs make invalid. Taken at the midpoint of its early and late arrival, the
reference register sits at the mean.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 27 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - IM-1
     - The requirement named a DFFHQNx1 and a BUFx4 but no threshold
       voltage, slew or load. SLVT cells at 10 ps of clock slew launch in
       34.7 ps after derate, and a register clocked at the bound then
       changes its data before the minimum.
     - high
     - The requirement is stated at the pin, in the chip's hold analysis at
       FF and SS with its own derates and uncertainty. The cells are named
       LVT at 20 ps of clock slew, as the derivation only.
     - interface specification, section Port timing, and integration
       notes, section Port budgets
   * - IM-2
     - The draft did not say whether the bound was nominal or derated, nor
       whether the chip's OCV and uncertainty were inside it.
     - high
     - The chip's derates and uncertainty are inside the requirement, and
       it counts from the early clock at the block's reference register,
       given per corner as a time after M.
     - integration notes, section Port budgets
   * - IM-3
     - A neighbour built to this block's rules may clock a port register
       30 ps before its own mean, beyond the bound, and skewing the means
       cannot serve the ingress columns, which both send and take.
     - medium
     - The integration notes ask the chip to pad those wires where its
       clocks fall short.
     - integration notes, section Port budgets
   * - IM-4
     - The plan's Port hold part still gave a 0 ps minimum, two cells a bit
       and the allowance of 8,962 cells.
     - medium
     - Port hold, Input hold and the table of planned and measured figures
       give the new minimum, one cell a bit and the 4,642 target.
     - plan, sections Clock tree and Sizes and margins
   * - IM-5
     - By the reviewer's estimate, one ``HB4xp67`` gives 31.1 ps at FF after
       derate against a worst beat need of 31 ps with 20 ps, nothing to
       spare. On layout-19's paths it gave 34.2 ps.
     - low
     - With 25 ps the worst need at FF is about 26 ps on layout-19's
       terms. The trials give the beats that took a second cell.
     - Hold at the input ports (run records), section Trials
   * - IM-6
     - The texts named both the mean of the port registers and that of all
       registers, and gave no figure for M.
     - low
     - M is the mean of all register clock pins, given per corner in the
       integration notes. The SDC's label says the same.
     - integration notes, sections Clocks and Port budgets
   * - IM-7
     - ``ing_*`` also matched two outputs, and the SDC comment gave 42 ps
       and a two-sided bound.
     - low
     - The ports are named one by one, and the SDC comment is one-sided
       with 41.8 ps.
     - interface specification, section Port timing, and
       ``constraints/func.sdc``
   * - IM-8
     - The new ``rst_n`` input delay gave ``-max`` and ``-min`` in one
       command, which the timer refuses, so the rest of the reset group was
       never read.
     - high
     - Two commands. Synthesis stopped on the same line before any layout
       was built from it.
     - ``make check-constraints`` on the release layout
   * - IM-9
     - The 400 ps input delay on ``rst_n`` counts inside its 1,000 ps
       bound, which leaves 600 ps for the wire, and no document said so.
     - low
     - The integration notes give the 400 ps arrival and the 600 ps wire.
     - integration notes, sections Reset and ready and Port budgets
   * - IM-10
     - Asking the chip for data 25 ps after M doubles the margin, since the
       block's check starts them 25 ps after the reference register's early
       clock, 13.4 ps before M at FF on layout-19 and 14.1 ps on layout-20.
     - medium
     - The requirement counts from that early clock, as the check does,
       and the integration notes give it as a time after M per corner.
     - integration notes, section Port budgets
   * - IM-11
     - The requirement did not say which arrival at the ``clk`` pin M
       counts from.
     - low
     - M counts from the late arrival at the ``clk`` pin.
     - integration notes, section Port budgets
   * - IM-12
     - The Clocks section and the SDC's label still said port registers,
       and the SDC comment gave the clock bound as the requirement.
     - low
     - Both say every register, and the SDC comment gives the data at the
       pin as the requirement.
     - integration notes, section Clocks, and ``constraints/func.sdc``
   * - IM-13
     - In shift the minimum was 0 ps, and sign-off checks hold at the scan
       flops' data pins there. With 25 ps the worst data pin still missed
       by 3.8 ps at FF, since ``scan_clk`` enters the clock mux on an arc
       with more spread.
     - high
     - The neighbours' inputs keep 25 ps in shift. The ECO repairs hold a
       second time in the functional mode, with every input minimum lowered
       by 8.2 ps and the case on ``scan_en`` lifted, so that the router's
       timer checks those pins.
     - Hold at the input ports (run records), section Shift mode and the
       scan enable, and sign-off slack on the release layout
   * - IM-14
     - The shift requirement gave no time after the ``scan_clk`` pin that
       the chip could check.
     - medium
     - Not yet given. The integration notes ask for the minimum against the
       scan clock's reference register, without figures, and the point
       stays open.
     - integration notes, section Port budgets
   * - IM-15
     - The 25 ps is a real requirement at the capture edge on ``scan_clk``,
       where a scan tree that clocks a neighbour 30 ps early leaves its
       data 13.2 ps short, and the notes did not say so.
     - medium
     - The integration notes ask for the minimum at every capture edge and
       for wire pads that cover the worse of the two trees.
     - integration notes, section Port budgets
   * - IM-16
     - The shift SDC justified the data pins' hold checks by the timer's
       behaviour rather than by the capture edge.
     - low
     - The comment gives the capture edge as the reason.
     - ``constraints/shift.sdc``
   * - IM-17
     - Neither SDC times ``scan_en``, whose fall before a capture edge and
       rise after it are untimed.
     - low
     - The integration notes ask the tester to change ``scan_en`` only
       while ``scan_clk`` is low. The settling time of its tree is not
       given and stays open.
     - integration notes, section Port budgets
