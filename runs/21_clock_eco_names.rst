.. ======================================================================
.. 21_clock_eco_names.rst  clone names ahead of the first extraction
.. ======================================================================

=====================================================
Run 21: Clock ECO Reads the fclk Clone's Parasitics
=====================================================

In run 20 the clock ECO renamed the fclk mux clone of the tree stage
(``clone_1_u_fclk_mux/u_mux``) in its first round, after the extraction
that the round reads. That extraction still named the clone with a slash,
so the round dropped its pins' parasitics and read the east bus stage
early::

   [WARNING STA-1648] build/cdr_quad/5_route.spef line 950565, instance clone_1_u_fclk_mux/u_mux:A1 not found.

It delayed the east stage by an HB4xp67 to 314.5 ps, and the second round
had to delay the west stage by a BUFx2 to 326.1 ps to match. The rename
now runs in a session of its own (``balance.tcl`` with ``ROUND=names``)
on the routed database, and the first extraction is made from its
output.

1. Build
========

The top was rebuilt from the clock ECO onward on a copy of run 20's build
folder at 1137f0e (no earlier stage input changed), on 8 threads, and
judged by ``make signoff-cdr_quad THREADS=4``. The partition was not
rebuilt. No session of the top printed STA-1648. The ECO's report::

   fclk_w before     544   293.2   290.0   300.4    10.4
   fclk_e before     544   226.7   218.6   239.4    20.8
   fclk_e round1     544   295.8   287.7   308.5    20.7
   round 1 fclk: east stage mean 226.7 ps, west stage 293.2 ps; east delayed at clonenet_1_fab_clk by 1 delay cells (HB3xp67_ASAP7_75t_R), estimate 294.8 ps
   round 2: no change

Sign-off passed with the recorded figures compared::

   SIGNOFF PASS cdr_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table compares the two runs.

==========================================  ===================  ===================
Figure                                      Run 20               Run 21
==========================================  ===================  ===================
east stage before the ECO, flow's reading   199.5 ps             226.7 ps
delay cells on fclk                         HB4xp67, BUFx2       HB3xp67
fclk stage means after the ECO              326.1, 314.5 ps      293.2, 295.8 ps
sign-off setup, worst of modes and corners  +31.4 ps             +35.1 ps
sign-off hold, worst of modes and corners   +5.5 ps              +4.4 ps
==========================================  ===================  ===================

The flow's final report, which reads the flow SDC with both modes'
clocks, shows ``rp_wdata`` into ``u_regport`` at -49.4 ps of sclk hold at
SS. Its input delay counts from the sclk register that ``at_mean_arrival``
picks when the flow SDC is read, 403.2 ps here against 515.3 ps at
``u_regport``. Sign-off's shift mode times these inputs on sclk from the
reference that it picks on the final parasitics, and its slack check
passed.

This build was not judged by the own checks, since run 22 rebuilt the
top on changed partition views from the same flow.
