.. ======================================================================
.. 22_view_derates.rst     partition views with the derates of their inputs
.. ======================================================================

==================================================
Run 22: Partition Views Carry the Input Derates
==================================================

Flat timing read the path from ``l3_slc_vld`` into the partition's clock
gate enable 24.0 ps worse than the top read it on the partition's timing
view (run 20's database, SS func: 81.2 ps flat, 105.2 ps on the view).
Two causes account for all of it.

1. Causes
=========

``write_timing_model`` leaves out ``set_timing_derate``. The partition's
SS view written from the sign-off SDC and from the same SDC without its
four derate lines were byte for byte the same. The top derates the view's
delay arcs as it derates any cell, but not its setup and hold values. At
``slc_vld`` the partition alone, derated, needs 161.9 ps of setup before
``lclk`` (202.1 ps of data path late, 83.5 ps of clock path early and
43.3 ps at the gate), and the view gave 147.9 ps, 14.0 ps short. The
views' inputs were short by the amounts in the following table, which
counts only the paths inside the partition.

==============================  ===============  ===============
Inputs                          setup, SS        hold, FF
==============================  ===============  ===============
``slc_err``, ``slc_dec``,       up to 19.4 ps    up to 11.2 ps
``slc_vld``
``cfg_*``, ``gt_rdata``         up to 17.8 ps    up to 10.2 ps
``scan_in``                     up to 25.3 ps    up to 13.0 ps
``scan_en``                     59.8 ps          9.8 ps
``rst_n``                       1.5 ps           --
==============================  ===============  ===============

The other 9.9 ps come from the input delay's reference. ``at_mean_arrival``
picks the register nearest the mean arrival of the clock's registers. On
the views the top's registers alone count (``u_gain3/reg_we_q`` at
296.4 ps); flat, the partitions' registers count as well
(``u_lane3/u_lane_regs/g_coef_shadow[15].shadow1[4]`` at 306.3 ps). That
difference is the sign-off SDC's and was left as it is.

2. Fix
======

The session that writes each view (``abstract_lib.tcl``) now finds each
input's worst setup and hold path with the derates and again without
them, and raises the input's setup and hold values by the difference,
less the difference at the input itself (its reference pin is derated
too). The view of ``slc_vld`` at SS went from 147.9 ps to 161.9 ps of
setup. The logs give the largest margins::

   cdr_lane SS   derate margin setup   59.8 ps largest, at scan_en
   cdr_lane SS   derate margin hold    22.8 ps largest, at scan_in[3]
   cdr_lane FF   derate margin setup   36.0 ps largest, at scan_en
   cdr_lane FF   derate margin hold    13.0 ps largest, at scan_in[3]
   derate margins: 2514 check values raised on 315 inputs

The partition's database did not change, and its sign-off does not read
its views, so it was not run again.

3. Build
========

The top was rebuilt from its floorplan on the new views. Its setup pass
then found two delay cells on lane inputs that broke setup on the
corrected views, and OpenSTA stopped with an assertion in
``getProperty`` when the pass read the second path, which it had found
before the first swap::

   hold13757: HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, setup 48.8 ps at u_lane0/slc_vld
   /usr/include/c++/14/bits/stl_vector.h:1149: ... operator[] ...
   7# sta::Properties::getProperty(sta::PathEnd*, ...)

The pass now lists the endpoints first and finds each one's path again
before it swaps. Run on the same database, it swapped both cells::

   hold13757: HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, setup 48.8 ps at u_lane0/slc_vld
   hold13561: HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, setup 58.8 ps at u_lane3/slc_vld
   Delay cells swapped for setup: 2

The top was built at 12c226d by ``make build/cdr_quad/6_final.gds`` on a
copy of run 20's build folder (the partition's stages were not redone),
on 8 threads, and its views by ``make -j 3 views``. The top's views got
margins too (largest 53.8 ps of setup at ``scan_en`` and 37.1 ps of hold
at ``scan_in[64]``, SS). The top was judged by ``signoff run
signoff/cdr_quad.toml -j 6 --record``::

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cdr_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make -k own-checks THREADS=4`` passed at both levels. The table compares
the top with run 21, which has the same flow but the views without
margins.

==========================================  ===================  ===================
Figure                                      Run 21               Run 22
==========================================  ===================  ===================
sign-off setup, worst                       +35.1 ps             +35.1 ps
sign-off setup, east bus leg                --                   +36.2 ps
sign-off hold, worst (shift, SS)            +4.4 ps              +4.4 ps
hold buffers in the final database         361                  591
hold-buffer area, own check                 not run              2.58% (run 20: 1.66%)
flat setup SS func, SS shift                not run              +24.8, +42.7 ps
flat hold FF                                not run              +3.5 ps
fclk latest, skew                           --                   307.1, 20.8 ps
IR drop VDD, VSS                            1.99%, 1.89%         1.99%, 1.89%
==========================================  ===================  ===================

The hold-buffer script counts the extra buffers in its class of paths
at the partitions' pins (166 in run 20, 396 here), whose hold the views
now read with the derates, as the flat timing does. The worst paths of sign-off are
top paths that the views do not touch, so the slack figures did not move.

4. Proofs
=========

Lane mutant 27 (the gain word's clock gate not opened in reset) and quad
mutant 26 (the reciprocal's first valid stage reset to 1) are proved
equivalent by module miters in ``tests/proofs``, each with a bad case that
the same proof fails. ``recip_valid`` passed in 179 s. ``gain_clear``
proves one gain a task, since all four at once did not finish in
15 minutes. ``make proofs-long`` passed its four tasks in 228 to 339 s
each (5 min 40 s side by side). In an earlier ``make proofs`` of the same
session, run beside the top's build, the frequency gain's task ran past
its limit of 900 s, which was then raised to 1800 s. It passed in 252 s
alone. The four tasks stay outside the test command.

In test mode ``hclk`` runs at the rate of ``lclk``, and the mutant's
first update after a reset does take ``k`` from the stale gain word. The
window sums are still zero from the reset at that update, so no port
shows it, and the proof keeps the window accumulator's real reset and load
timing for that reason.

Not run: ``make signoff`` as one command on this build, and a second
build of this top.
