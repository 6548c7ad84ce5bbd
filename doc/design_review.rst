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
review of the corrected plan, done the same way, found five more cases.

The tables list the first review's findings (DR), its lesser points (L) and
the second review's cases (R2). The last column names the test or run that
covers each row, and "pending" marks one that is not in place yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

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
       forced on in reset, opens a cycle ahead of a write and closes one
       cycle after the last egress beat.
     - ``test=backpressure``, bench assertion of at most four beats per
       credit, four-state simulation (pending)
   * - DR-2
     - An output is disabled in mid-cell with a granted cell three cycles
       away. With its clock stopped, ``egr_valid`` stays at 1, the granted
       beats are lost, and the slot and the ingress credit never return.
     - high
     - A disable stops new data grants only. Granted cells are written and
       stored cells drain.
     - ``test=disable`` (pending)
   * - DR-3
     - A command that disables output 0, or one that arrives while output 0
       is full, never gets a reply slot or window. The management unit keeps
       it, and the command that would re-enable output 0 cannot get in.
     - high
     - One slot of output 0 is kept for replies, and replies ignore the
       output enable.
     - ``test=registers``, ``test=disable`` (pending)
   * - DR-4
     - Output 1 grants input 1 every four cycles, and output 0 finds input 1
       busy at each of its own turns, so it never serves input 1.
     - high
     - An output claims a busy round-robin choice, and only claiming outputs
       may grant a claimed input. The conflict priority moves past the
       winner only when a conflict is decided.
     - ``model/sched_pipeline.m``, ``test=fairness`` (pending)
   * - DR-5
     - The platform's SRAM model has single-port pins, so the two-port
       wrapper does not elaborate, and it ORs each write into the old word,
       so a reused slot reads back old and new data mixed.
     - medium
     - The project writes its own two-port model from the Liberty pin list
       and ties the write mask high. SRAM timing is marked as an estimate.
     - ``test=workload`` on RTL and both netlists (pending)
   * - DR-6
     - With the AND gating in the slices, 275 wires leave each 5 um strip for
       the middle band, 91% of its vertical tracks.
     - high
     - The AND-OR is done in the mux groups, and each slice sends about 78
       wires.
     - first global route with no overflow at the band edge, placement
       density map (pending)
   * - DR-7
     - The scheduling unit (about 1,350 um2) in the middle band spreads over
       160 to 250 um and adds 100 to 200 ps of wire to its one-cycle loop.
     - medium
     - The unit is placed between the SRAM pairs of outputs 1 and 2,
       reaching up into the middle band.
     - placed timing of the scheduling loop at SS within 5% of the period
       (pending)
   * - DR-8
     - Every sink is about 320 um of wire from the west pin, which gives 325
       to 375 ps of insertion against 350 ps. The default clock wire model
       would hide this.
     - medium
     - The tree is estimated with the M6 and M7 wire values, built with
       large trunk buffers and at most two leaf levels, with a driver per
       SRAM, and measured on a trial tree before the outline is frozen.
     - insertion and skew script on the trial tree and every later tree
       (pending)
   * - DR-9
     - A 50 ps input minimum counted from the ideal clock would need about
       120 ps of hold buffering on each of the 4,481 north input bits.
     - medium
     - Not accepted as reported. The budgets count from the mean clock
       arrival at the port registers, so hold needs only a register's offset
       from the mean, its hold time and 8 ps. The minimum was later lowered
       to 0 ps for R2-5.
     - hold at FF in sign-off timing, hold buffer count on port paths
       (pending)

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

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
     - ``test=registers`` (pending)
   * - L-2
     - A second management request before the first one's grant has no
       defined outcome.
     - low
     - At most one is outstanding. A second one is dropped and sets
       ``ERROR_FLAGS.MGMT_REQUEST``.
     - ``test=errors`` (pending)
   * - L-3
     - A reset too short to reach every register, and ready signals that
       fall late.
     - low
     - ``RESET_CYCLES`` gives at least two internal reset edges, and
       ``ing_ready`` and ``egr_ready`` fall on the first.
     - ``test=reset``, four-state simulation (pending)
   * - L-4
     - A framing error found in the slice must reach the write stage to drop
       the cell.
     - low
     - Each chain carries an error bit. The cell is dropped, its slot freed
       and the error counted.
     - ``test=errors`` (pending)
   * - L-5
     - ``OUTSTANDING`` moves the cell count by only about 1%, so it cannot
       correct a far-off size estimate.
     - low
     - It is set between 4 and 12 after the first synthesis. If the count is
       still far from 50,000, the planned size is corrected.
     - first synthesis count (pending)
   * - L-6
     - SLVT cells used freely would spend the 32% share.
     - low
     - SLVT is used only where a path needs it, LVT everywhere else.
     - SLVT share script (pending)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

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
     - ``model/sched_pipeline.m``, ``test=disable`` (pending)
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
     - ``test=reset`` with neighbours that take the full
       ``NEIGHBOUR_RESPONSE`` (pending)
   * - R2-3
     - Outputs B and C claim input i in turn. Output A finds i claimed rather
       than busy, places no claim and never serves it.
     - high
     - An output also claims its choice when it passes over it because of
       another target's claim. The pipeline model checks the bound with three
       outputs.
     - ``model/sched_pipeline.m`` with three outputs, ``test=fairness``
       (pending)
   * - R2-4
     - Each cell dropped for its framing kept its ingress credit, so after as
       many errors as credits the input could send nothing until a reset. On
       input 0 that also ends management access.
     - high
     - The slice returns exactly one credit per granted window, whatever
       arrives in it, and the ingress spends one per window.
     - ``test=errors``, credit conservation in ``model/protocol.m``
       (pending)
   * - R2-5
     - The 50 ps input minimum leaves nothing for the neighbours' launch skew
       and OCV. A neighbour register clocked 20 ps early brings its data at
       24 ps, so hold passes at block sign-off and fails on the chip.
     - medium
     - The SDC sets a 0 ps input minimum, and the hold buffers this needs
       are counted in the north band's area.
     - hold at FF, hold buffer count on port paths (pending)
