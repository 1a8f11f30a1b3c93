.. ======================================================================
.. 24_holding_bench.rst    release sign-off with the second bench
.. ======================================================================

=====================================================
Run 24: Release Sign-off with the Second Bench
=====================================================

Commit 7b4f283 adds a second bench of the top,
``tests/bench/cdr_quad_hold_tb.sv``, and a fault that it catches, the
lane reset of the write holding register removed
(``tests/faults/write_hold_reset.patch``). The bench is an
``[[extra_bench]]`` of ``signoff/cdr_quad.toml``, and the fault a
``[[fault]]`` whose test is ``make bench-extra``. This run judges both
levels with the release bars on that configuration. No RTL, flow or
constraint file changed after fef921a, the commit of run 23.

1. Run
======

A clean clone of 0b83849 was made beside the locked limits, with
``build/`` linked to an empty folder, and ``make signoff RELEASE=1
THREADS=6`` was started at 07:07. Commit 0b83849 had the new checks in
``tb/cdr_quad_tb.sv``, which is a locked file, so both sign-off runs
failed their lock check. During the top's flow the clone was reset to
9639848 and then 7b4f283, which put the locked bench back; no file that a
flow stage reads differs between these commits. The partition reached
its GDS at 07:38 and the top at 08:58 (file times).

The sign-off runs were then repeated on 7b4f283 in the same build folder:

- ``signoff run signoff/cdr_lane.toml -j 6 --release``, alone at first
  and again as part of a second ``make signoff RELEASE=1 THREADS=6``,
  which rebuilt nothing and also ran every own check;
- ``signoff run signoff/cdr_quad.toml -j 8 --release``, started after
  the partition's run had ended.

The top's sign-off of the first ``make signoff`` ran while the
partition's sign-off folder was being rewritten by a second partition
run started by hand. Its power check counted no partition (80.463 mW
against 116.85 mW recorded, a difference of four times the partition's
9.10 mW), and its levels check found no passing partition run, so it
failed on these two checks. In the second ``make signoff`` both sign-off
runs started together, since nothing was left to build, and the top's
run was stopped by hand for the same reason. ``make signoff`` orders the
top's sign-off after the partition's only through the top's build.

2. Verdicts
===========

The partition::

   SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup_slack_ns 0.022432, hold_slack_ns 0.014227 and power_mw 9.0956,
the figures of run 23, and record 24 of 24 items passed.

The top::

   SIGNOFF PASS cdr_quad: 31 passed; not applicable: frozen, antenna, rebuilt

with setup_slack_ns 0.03508, hold_slack_ns 0.004361 and power_mw 116.85,
the figures of run 23, and record 24 of 24 items passed. Both reports
carry "release": true. The top has one check more than in run 23: faults
(1 of 1 items passed, 45 s), which planted the fault in a copy of the
project and saw ``make bench-extra`` fail. The copy lacked 66 built files
of over 1 MB, none of which the bench reads. The mutants and coverage
checks ran the first bench alone, as they do at a release.

Every own check passed in the second ``make signoff``: scan shift and
four-state reset simulation of both levels, flat timing (setup +24.8 ps
SS func, +42.7 ps SS shift, hold +3.5 ps FF func), insertion and skew,
hold-buffer classes, SLVT share and both floorplan checks.
