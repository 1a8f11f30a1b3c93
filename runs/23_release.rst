.. ======================================================================
.. 23_release.rst          release run of release 1.1, from an empty folder
.. ======================================================================

================================================
Run 23: Release Run of Release 1.1
================================================

Release 1.1 is made from one sign-off run of both levels from an empty
build folder on the release commit. Runs 20 and 22 had built the two
levels apart, the top of run 22 in a copy of run 20's build folder, and
``make signoff`` had not run as one command on the commit whose figures
the README gave.

1. Changes ahead of the Run
===========================

- The flow's final report timed the flow SDC, whose port delays take
  other reference pins than the sign-off modes, and read -49.4 ps of
  ``sclk`` hold at ``rp_wdata[9]`` in run 22 where sign-off's shift mode
  read +4.4 ps. The final stage now also times each sign-off mode at SS,
  TT and FF with the mode's own SDC on the final extraction, one OpenSTA
  session each (``flow/pnr/final_modes.tcl``), and gathers the worst path
  of each class of check in ``build/<level>/reports/final_modes.rpt``.
- ``make signoff`` runs three jobs at a time. The partition's sign-off
  runs beside the top's build, which needs only the partition's views,
  and the own checks run beside the top's sign-off. ``RELEASE=1`` passes
  ``--release`` to both sign-off runs.

2. Run
======

The release commit fef921a was cloned into an empty folder beside the
locked limits, with ``build/`` linked to an empty folder, and built and
judged by one command::

   make signoff RELEASE=1 THREADS=6

on a 15-core machine, the flow's stages on 8 threads and each sign-off
run on 6. The run started at 01:06 and ended with exit status 0 at
03:35, after 2 h 29 min.

The stages ran in the following order and times (wall clock, from each
stage's ``time -v`` file and the sign-off folders). The three make jobs
kept the partition's sign-off beside the top's stages and the own checks
and the top's views beside the top's sign-off. The top's sign-off waited
5 minutes after its GDS for a free job, behind the own checks and the
views.

==========================================  ===========  ===================
Part                                        Minutes      Span
==========================================  ===========  ===================
both syntheses                              2            01:06 to 01:07
partition flow, floorplan to final          30.9         01:07 to 01:38
partition GDS and views                     3            01:38 to 01:42
partition sign-off (beside the top)         17           01:42 to 01:59
top flow, floorplan to final                72.7         01:42 to 02:55
top route                                   14.3
top clock ECO                               10.9
top ECO passes and setup pass               36.2
top GDS, mode report and views              10           02:55 to 03:04
own checks (beside the top's sign-off)      17           02:55 to 03:12
top sign-off                                34           03:00 to 03:34
==========================================  ===========  ===================

3. Verdicts
===========

The partition's sign-off ended::

   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 1032 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the top's::

   PASS  slack        42 of 42 items passed, 255 s
   PASS  clocks       25 of 25 items passed, 619 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cdr_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup slack +35.1 ps (``u_mon3/capture_q`` into ``u_mon3/u_ram``,
func, SS) and hold slack +4.4 ps (``rp_wdata[9]``, shift, SS). ``make``
exited with status 0.

Both ran with ``--release`` (``"release": true`` in each ``report.json``),
and ``lock`` passed at both levels against the locked limits and
testbench. Every own check passed: scan shift through the 16 partition
and 73 top chains, the four-state reset simulation at both levels, flat
timing in both modes at SS and FF, insertion and skew, hold buffers at
both levels, SLVT share and the floorplan check of both final databases.

4. Against Runs 20 and 22
=========================

The partition's final DEF is byte for byte that of run 20, and its three
Liberty views are byte for byte those of run 22. The top's extraction after
route, its clock ECO report, and its final DEF, netlist and SS extraction
are byte for byte those of run 22 (the SPEF headers differ in their date
only). Every own check's report equals run 22's. The release run therefore
repeats runs 20 and 22, and the figures below are the same in all three
where they were measured. Run 22 took the partition of run 20.

==========================================  ===================  ===================  ===================
Figure                                      Run 20               Run 22               Run 23
==========================================  ===================  ===================  ===================
partition setup, hold (sign-off)            +22.4, +14.2 ps      (run 20)             +22.4, +14.2 ps
top setup, worst (sign-off)                 +31.4 ps             +35.1 ps             +35.1 ps
top setup, east bus leg                     +31.4 ps             +36.2 ps             +36.2 ps
top hold, worst (shift, SS)                 +5.5 ps              +4.4 ps              +4.4 ps
flat setup SS func, SS shift                +24.8, +40.9 ps      +24.8, +42.7 ps      +24.8, +42.7 ps
flat hold FF                                +3.5 ps              +3.5 ps              +3.5 ps
partition lclk, hclk insertion (latest)     224.3, 270.4 ps      (run 20)             224.3, 270.4 ps
top lane skew lclk0 to lclk3                48, 40, 46, 34 ps    48, 40, 46, 34 ps    48, 40, 46, 34 ps
fclk latest, skew                           332.9, 28.0 ps       307.1, 20.8 ps       307.1, 20.8 ps
skew across levels                          --                   41.0 to 58.2 ps      41.0 to 58.2 ps
hold buffers, partition                     6.15%                (run 20)             6.15%
hold buffers, top (crossing, macro pin,     1.66%                2.58% (0.19, 1.59,   2.58% (0.19, 1.59,
scan, port)                                                      0.62, 0.18)          0.62, 0.18)
IR drop, partition; top VDD, VSS            0.32%; 1.99, 1.89%   1.99, 1.89%          0.32%; 1.99, 1.89%
power, partition; top                       9.10 mW; --          116.85 mW            9.10 mW; 116.85 mW
==========================================  ===================  ===================  ===================

Run 20's top had its views without the derate margins of run 22, and
run 21's clone rename changed its clock ECO, which is why the top's
figures moved between runs 20 and 22. Nothing moved between runs 22 and
23.

5. Flow Reports against Sign-off
================================

``final_modes.rpt`` and sign-off read the same worst path in every class
of check in both modes at every corner, at both levels, to within 0.1 ps
(the partition's output setup at FF, 129.9 against 130.0 ps). The worst
setup and hold path of each mode read as follows.

==============  =====  ====================================================================  ==========  ==========
Level, check    Mode   Worst path (corner)                                                   Flow        Sign-off
==============  =====  ====================================================================  ==========  ==========
cdr_lane setup  func   ``u_recip_pq/segment_normal[10]`` to ``u_recip_pq/c0_1[35]`` (SS)     +22.4 ps    +22.4 ps
cdr_lane hold   func   ``u_mon_tap/sample_previous[35]`` to ``u_mon_tap/mon_data[35]`` (FF)  +14.2 ps    +14.2 ps
cdr_lane setup  shift  ``scan_en`` to ``u_kalman_update/gain_snap[62]`` (SS)                 +4547.4 ps  +4547.4 ps
cdr_lane hold   shift  as in func (FF)                                                       +14.2 ps    +14.2 ps
cdr_quad setup  func   ``u_mon3/capture_q`` to ``u_mon3/u_ram/addr_in[3]`` (SS)              +35.1 ps    +35.1 ps
cdr_quad hold   func   ``u_gain0/wdata_q[25]`` to ``u_gain0/wdata_q[29]`` (FF)               +7.7 ps     +7.7 ps
cdr_quad setup  shift  ``scan_en`` to ``u_mon0/capture_data_q[15]`` (SS)                     +88.6 ps    +88.6 ps
cdr_quad hold   shift  ``rp_wdata[9]`` to ``u_regport/lane_wdata[9]`` (SS)                   +4.4 ps     +4.4 ps
==============  =====  ====================================================================  ==========  ==========

The final stage's summary, timed with the flow SDC, still read sclk hold
-49.4 ps at ``rp_wdata[9]`` and lclk setup -41.0 to -42.7 ps. Two causes
account for these.

- ``final.tcl`` read the flow SDC before the extraction. The port delays
  take ``at_mean_arrival`` at read time, and without wire parasitics it
  chose ``u_nb_pipe/east_q[100]`` (403.2 ps) for the register port's
  inputs in shift, where the extracted design gives
  ``u_reg_rst/stage3`` (456.1 ps). Read after the extraction, the same
  session read +3.5 ps there and fclk setup +36.2 ps, as sign-off does.
  ``final.tcl`` now reads the SDC after the extraction (commit 2cc824e,
  after the release commit). Run again on run 23's ECO database, it wrote
  the same final database and DEF byte for byte at both levels, and its
  summary changed only in these slacks.
- The flow SDC leaves ``scan_en`` free and times the scan path from a
  lockup latch into the next chain's first flop on the lane clock
  (``scan_lockup_49_0`` to ``u_bridge3/rdata[3]/SI``, -42.7 ps, with
  388.6 ps borrowed by the latch). No sign-off mode has this path: func
  holds ``scan_en`` at 0, and shift times it on ``sclk`` at 100 MHz. The
  flow SDC keeps it so that the repair stages see shift paths, and the
  figure is not a miss.

The remaining 0.9 ps between the flow SDC's +3.5 ps and the shift
mode's +4.4 ps at ``rp_wdata[9]`` was not traced.

6. Not Run
==========

A second build of this commit was not made; run 20 showed two builds of
the top equal byte for byte, and this run equals run 22. The insertion
and skew script was not run at FF. The proofs of lane mutant 27 (``make
proofs-long``) were not run again; they are not part of ``make
signoff``. The layout pictures and instance counts were made after the
run from its databases, by ``make pictures instances`` at a later commit
whose rules for them are new.
