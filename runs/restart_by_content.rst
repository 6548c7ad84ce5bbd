Restarting stages by content
============================

Each stage of the Marsala-XBAR flow keeps a stamp with the sha256 of its
input files and settings (``scripts/stamp.py``). The stamp is rewritten
only when that content changes, and a stage restarts only when its stamp
is rewritten. These runs test that on a copy of layout-19's build.

The build was copied with its dates (``cp -a``) from the one that ``make
signoff`` made of layout-19 from a clean checkout of commit 2cc12ed, without
its sign-off output, and linked into a second clone at commit 3ed1404. The
commits in between change records, documents, the sign-off configuration,
two report scripts and ``scripts/stamp.py``. None of these is a stage input.
Every make ran under ``nice`` with ``FLOW_CORES=4``, against 8 for
layout-19, while other jobs shared the machine, so the times are only a
guide. Each test started from the state that the one before left.

====  ==========================================  ========================  ========
test  change, then ``make``                       what ran                  time
====  ==========================================  ========================  ========
1     none, ``make synth final``                  the layout from its       5 min
                                                  netlist, not synthesis    10 s
2     new dates on ``tools/tools.mk``, both       no stage                  18 s
      SDC files and ``flow/config.mk``,
      ``make synth final``
3     a comment line added to                     synthesis, then the       5 min
      ``constraints/func.sdc``, ``make final``    whole layout              37 s
3a    ``func.sdc`` checked out again,             synthesis                 14 s
      ``make synth``
4     a comment line in ``tools/tools.mk``,       no stage                  0.2 s
      ``make synth``
====  ==========================================  ========================  ========

In test 1 every file hash in the copied stamps still matched, but two
stamps named their input by the absolute path of the first work tree. They
were written before ``scripts/stamp.py`` recorded inputs by their path
inside the checkout. The new path alone rewrote both::

   stamp flow_inputs: changed constraints/func.sdc, /work/sig5/constraints/func.sdc
   stamp route: changed tools/route_requests.tcl, /work/sig5/tools/route_requests.tcl

A build made before that change therefore restarts its layout once. The
floorplan, placement, clock tree and synthesis stamps were left as they
were. The rerun gave layout-19's ``4_cts.def``, ``6_final.def``,
``6_final.v`` and ``6_final.spef`` byte for byte at four threads, and a GDS
that differs only in its time stamps.

In test 2 no stamp changed and the flow reported nothing to be done for
floorplan, place, cts and route. Only the flow's GDS merge ran again (12 s).
The stock flow makes the merge depend on a check target that is never a
file, so it runs on every ``make final``, whatever the dates.

In test 3 the synthesis stamp changed on ``constraints/func.sdc``, and
synthesis ran for about 15 s and gave the same netlist byte for byte. The
flow's input stamp changed on the SDC alone, so the flow read the netlist
again and every later stage followed from the new database, while their
own stamps stayed as they were. The resulting ``6_final.def`` is identical
to layout-19's (``cmp``). A comment counts as content, so it restarts the
stage like any other change. Checking the file out again changed the content
back, and synthesis ran once more in test 3a. The layout was not rerun after
that. In test 4 the synthesis stamp and the netlist kept their dates.

The runs show that a file touched with its content unchanged restarts no
stage, and that a change of content restarts the stage that reads it and
those after it. A build copied to another checkout keeps its stamps once
they name their inputs by the path inside the checkout.
Edits to the placement, clock tree or route scripts alone, and a change of
tool version, were not run.
