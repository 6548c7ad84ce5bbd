Second whole sign-off run, to its verdict
=========================================

The whole sign-off ran a second time on the first routed layout, layout-13
(East-west wiring across the SRAM columns, and the first route, in the run
records), in both modes and at every corner, with
``signoff run signoff/marsala_xbar.toml -j 8 --record``. It used the RTL and
configuration of commit 53f9923, so the reset bypass of the RTL freeze is
not in it. This time the run went to its end, after 190 minutes, and
printed::

   SIGNOFF FAIL marsala_xbar (not signed off): 16 passed; failed: sdc, constrained, exceptions,
   record; open: crossings, routing, ir, drc, lvs, parasitics, slack, clocks, electrical

Every check that the first run had judged gave the same figures, as the
layout was the same. The setup slack at SS was +48.0 ps in functional mode,
from ``u_sched.incoming_q[189]`` to ``u_sched.mask_q[158]``, and every
corner met. The run record was written to ``runs/signoff.csv``.

The timing audits
-----------------

The checks that read the SDC as it is applied (sdc, constrained,
exceptions and clocks) rest on one audit session per mode at SS. Neither
session ended within the 180 minutes that ``patience = 3`` allows::

   ERROR sdc   error run: openroad had not finished after 180 minutes (patience = 3 triples
               every time-out); see .../timing/func/SS/audit.log

The audit goes through the ports one at a time. It had covered 4,147 of
the 5,082 ports in functional mode and 3,796 in shift mode, about 2.5 s a
port. The audit's table is written in 4 KB blocks, so the port named last
in it, ``ing_data[569]`` in functional mode, was no stall. Neither is the
clock mux a cause. The record Cost of the timing audit at SS on layout-13
measured about 3 s for the search from each input, with or without the reference pin, which puts the whole
audit at about 250 minutes. The four checks stay open in ``signoff/pending``.

Other results
-------------

==============  =======  ===========================================================
check           result   figures
==============  =======  ===========================================================
bench           PASS     15 of 15 items, sustained throughput 100% against 94%
coverage        PASS     100% of lines and branches
mutants         PASS     28 of 30 and 18 of 20 caught
gatesim         PASS     22 of 22 items
equiv, rtl      PASS     final netlist against synthesis and against the RTL
crossings       OPEN     78 registers fed from ``rst_n`` taken as first stages
slack           OPEN     setup met everywhere, hold -12.3 ps at a scan input
electrical      OPEN     29 pins over the slew limit at SS, 347 ports unbuffered
routing, lvs    OPEN     7 open nets, 352 shorts in LVS, 1,114 router shorts
drc             OPEN     9 rules beyond stock blocks, on 55 of 272 windows
ir              OPEN     8.49% on VDD and 7.54% on VSS against 3%
power, grid     PASS
==============  =======  ===========================================================

The record check failed only because the pending row for it had nothing
left to cover, and that row is removed.
