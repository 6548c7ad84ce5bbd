First whole sign-off run
========================

The whole sign-off ran once on the first routed layout of the slice,
layout-13 (East-west wiring across the SRAM columns, and the first route,
in the run records), in both modes and at every corner
(``signoff run signoff/marsala_xbar.toml``). Its DEF and GDS come from a
detailed route that stopped with 5,252 violations and 21 open nets, so the
layout checks show the router's leftovers. The lines below are taken from
the report, a few for each check that failed. The run was stopped after 43
minutes, while its timing audits at SS were still running in both modes, so
clocks, constraints, exceptions and the run record were not judged and no
verdict line was printed.

Function, logic and netlist
---------------------------

The bench, coverage, mutants, design, size and lock checks passed, and so
did gatesim, equiv, rtl and structure on the final netlist. Crossings
failed on the reset::

   fail synchroniser/rst_n: rst_n to egr_ready: stage 1 of 2 (egr_ready) must feed one flip-flop
        of its own clock and nothing else, and feeds egr_ready, rst_n to egress_ready: ... and 75 more
   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken

Timing
------

Setup met in both modes at SS, TT and FF on extracted parasitics. Hold
missed at one or two endpoints of each mode and corner, the worst of them
on a scan input::

   fail hold/func/SS: -0.006146 ns (at least 0), scan_in[3] to u_sched.mask_q[20]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.012284 ns (at least 0), scan_in[3] to u_sched.mask_q[20]$_DFFE_PP_/SI;
        2 of 21908 endpoints miss
   fail SS: 7 of 68161 loaded nets have no or partial parasitics (unrouted or open?)
   fail slew/func/SS: 29 pins over; worst _053238_/B1 0.6245 ns (at most 0.32)
   fail port_buffers: 347 ports meet logic with no buffer or pad between: egr_credit[0], ...

The 7 nets without parasitics are the open nets. The ports have no buffer
because the flow sets ``DONT_BUFFER_PORTS``, so that the port registers
drive and take their pins directly.

Layout
------

::

   fail opens: 7 of 68161 signal nets open: _033996_ (_075397_/B2 on M1 at 176.499 24.723 um ...
   fail rules/Lef58CutSpacingTable/V3: 152 in routing/violations.txt
   fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
   fail rule/M6.S.2: 40 of 'Min. horizontal spacing between M6 : 40nm'
   fail shorts: 352 shorts: egr_credit[2] to net23369 to net24101, egr_ready to net23599 ...
   fail drop/VDD: 8.4929 % (at most 3), 59.5 mV at g_output[1].u_output.u_sram_high.u_macro
   fail drop/VSS: 7.5371 % (at most 3), 52.8 mV at g_output[2].u_output.u_sram_low.u_macro

Routing failed 39 of its 42 items and DRC 9 of its 12 rules, nearly all
at outputs 2 and 3, where the global route still overflowed. DRC ran on 55
of the die's 272 windows. LVS found 352 shorts and 7 opens. Placement,
macros, grid, antenna (the kit has no antenna rules) and power passed. The
static drop, 8.5% on VDD and 7.5% on VSS against 3%, peaks inside the SRAM
columns of outputs 1 and 2, with each SRAM at its Liberty view's power plus
2.5 mW.
