.. ======================================================================
.. 15_top_revision.rst     revised top to GDS and release run
.. ======================================================================

==============================================
Run 15: Revised cdr_quad by make, Release Run
==============================================

The revised top was built from its netlist to GDS by ``make
build/cdr_quad/6_final.gds`` on the partition views of run 14, through
the new clock ECO stage, and judged from a clean clone of commit f8c2f8a
(build folder linked to the same content-stamped cache, so no stage was
redone) by ``signoff run signoff/cdr_quad.toml --release``, and by the own
checks (``make -k own-checks``) in the working checkout. The partition's
release run on the same commit gave ``SIGNOFF PASS cdr_lane``.

Three attempts stopped before the final run, each on its first report:
the floorplan on four unconstrained partition ``test_mode`` pins (the
divider's enable flop now has an asynchronous set; the flow SDC bounds
``test_mode`` like a reset), detailed placement on a bus flop where a lane
reset box overlapped the bus stage box (DPL-0017; the reset boxes are now
40 by 20 um above each partition's tree), and placement on 16 lockup
latches with no constraint, because the partition's Liberty had no arcs
on the ``hclk`` chains' scan ports (the views now take the ``hclk``
registers on ``lclk``). The clock ECO stopped once on lane 2, where
timing repair had rebuffered the partition pin's branch; it now finds the
root buffer by name.

The clock ECO report (SS, extracted)::

   domain state     regs    mean     min     max    skew     pin    part part_sk  across  window        out
   lclk0  before     407   271.7   242.2   319.4    77.2   123.1   316.9    35.4    87.9  230.0-394.6     0
   lclk0  round1     407   316.3   286.9   364.1    77.2   116.6   310.4    35.4    77.2  223.5-388.1     0
   lclk2  before     407   232.5   199.5   309.9   110.4   121.7   315.5    35.4   129.1  228.6-393.2   248
   lclk2  round1     407   310.4   211.0   405.5   194.5   116.5   310.3    35.4   194.5  223.4-388.0     8
   CLOCK ECO FAIL
     lclk2: 8 top registers outside 223.4 to 388.0 ps (211.0 to 405.5 ps, latest scan_lockup_47_0/CLK)

One delay cell per lane (HB1 to HB3) brought each lane's top mean within
6 ps of its partitions'. In lane 2 part of the top registers hang on the
branch that timing repair made beside the root, so the delay reached
only some of them and the spread grew from 110 to 194 ps.

The release run gave::

   FAIL  electrical   8 of 13 items passed
   FAIL  slack        35 of 42 items passed
   FAIL  clocks       18 of 25 items passed
   FAIL  crossings, equiv, rtl, ir: nothing fails under their pending rows (rows of run 12, removed after this run)

The figures against run 12 are listed in the following table.

=====================================  ======================  ======================
Figure                                 Run 12                  Run 15
=====================================  ======================  ======================
setup, sign-off, worst                 -178 ps (bus)           -65.5 ps (east_q to nb_out)
hold, sign-off, worst                  -131 ps (FF shift)      -82.3 ps (SS func, nb_in to west_q)
slew pins over 0.32 ns at SS           245                     17
crossings, equiv, rtl                  fail                    pass
static drop                            2.42% / 2.46%           2.00%
gatesim                                tool row                pass
top lane registers, flat mean          403 to 521 ps           291.0 to 316.3 ps
top lane skew within the top           86.6 to 164.1 ps        55.0 to 194.5 ps
fclk, flat latest / skew               502.5 / 129.4 ps        354.1 / 130.6 ps
hold buffers, top (own script)         13.07%                  2.91%
scan chains                            64, all shift           73, all shift
route overflow, router violations      0, 0                    0, 0
=====================================  ======================  ======================

With the pending rows rewritten to the release run's misses, ``signoff
run signoff/cdr_quad.toml --record`` on the same databases (commit
f6a60c4) gave::

   SIGNOFF OPEN cdr_quad (not signed off): 26 passed; open: slack, clocks, electrical

and wrote the top's figures to ``runs/signoff.csv``.

What remains: the east leg of the bus misses its 450 ps output budget by
65.5 ps at SS; ``nb_in`` hold at the west stage misses by up to 82 ps,
because the west stage's clock stands 65 ps after the east's (the CTS
balance of the stages, on placement estimates, came out the other way
once routed), and the hold stage does not repair port paths on wire
alone; fclk port skew (65.3 ps) follows from the same offset; lane 2's
spread; flat hold from ``scan_in`` into the partitions' ``hclk`` chain
heads (-753 ps, a scan-only path under the functional multicycle that the
flat script times on ``hclk``). Not run: a second clock ECO for fclk, any
setup ECO on the routed top.
