.. ======================================================================
.. 14_lane_clock_gate.rst  partition with hclk from a clock gate
.. ======================================================================

========================================================
Run 14: cdr_lane with hclk from a Clock Gate, by make
========================================================

The partition was rebuilt from its RTL to GDS and views by ``make
build/cdr_lane/6_final.gds abstract`` on 8 threads (about 25 minutes),
judged by ``make signoff-cdr_lane`` and by its own checks
(``scan-shift-cdr_lane``, ``reset-x-cdr_lane``, ``insertion-skew-cdr_lane``,
``hold-buffers-cdr_lane``, ``floorplan-final-cdr_lane``). Two RTL changes
led to it, each with the report that asked for it.

- ``hclk`` insertion missed its 320 ps share in four builds (runs 06, 07,
  09 and 11, 385.5 ps latest in run 11), because the divider flop, its
  select inverter and the AO22 stood about 125 ps ahead of the ``hclk``
  tree. ``hclk`` now comes from an ``ICGx4`` on ``lclk`` whose enable flop
  toggles, is set asynchronously by ``test_mode`` and holds the gate open
  while the lane is in reset. Gate and flop hang on a buffer of their own
  at the ``lclk`` pin, and the tree starts at the gate's output.
- The ``rtl`` check of runs 09 and 11 reported two registers, the first
  valid stage of the ``ted_mm`` and ``corr_baseline`` trees, which equal
  ``prod_vld``. The valid bits of the trees' first and second stages are
  now registered once in ``ted_mm`` and shared by the three trees
  (3,798 flops to 3,794).

The tree builder pads the free ``lclk`` branches to the latency of the
gated ones, so the 79 ``ICGx1`` clock gates were swapped to SLVT before the
tree. On one placement this alone moved the latest ``lclk`` register from
267.7 ps to 248.6 ps (placement estimates).

The insertion and skew script gives, at SS from the partition's ``lclk``
pin::

   hclk     cdr_lane           918     254.2     240.8     270.4      29.7       320        80 ok
   lclk     cdr_lane          2875     211.2     188.9     224.3      35.4       250        80 ok

====================================  ====================  ====================
Figure                                Run 11                Run 14
====================================  ====================  ====================
lclk mean / latest, SS                237.6 / 252.4 ps      211.2 / 224.3 ps
hclk mean / latest, SS                366.1 / 385.5 ps      254.2 / 270.4 ps
setup at SS, final stage report       +27.0 ps (sign-off)   lclk +38.0, hclk +22.4 ps
route overflow, router violations     0, 0                  0, 0 (19.5% used)
hold buffers (own script)             7.01%                 6.15% (scan 4.37, crossing
                                                            1.26, port 0.49)
utilization, final                    52.98%                52.13%
synthesized cells                     44,049                44,148
sign-off rtl                          2 registers differ    pass
====================================  ====================  ====================

Scan shift passed on all 16 chains, and the four-state reset simulation
found no unknown output. ``make signoff-cdr_lane`` passed every check but
``record``, whose figures (power 9.10 mW from the workload's sustained
window, against 7.23 mW recorded, and seven new bench figures) were then
written by ``signoff run signoff/cdr_lane.toml --record``, which gave::

   SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The partition is signed off on this run.
