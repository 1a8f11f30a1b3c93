.. ======================================================================
.. 09_lane_signoff.rst     partition rebuilt and signed off OPEN
.. ======================================================================

=============================================
Run 09: cdr_lane Rebuilt and Signed Off OPEN
=============================================

The partition was rebuilt from synthesis to GDS by ``make
build/cdr_lane/6_final.gds views`` on commit 078d434 with the fixes of run
08, and judged by ``signoff run signoff/cdr_lane.toml --record`` on commit
95a4bf6 (the testbench of 2e71b66). The flow took about 30 minutes on 8
threads, the sign-off run about 12 minutes.

The verdict is SIGNOFF OPEN: 26 checks pass, and one row of
``signoff/pending`` stands. The main figures are given in the following
table (``runs/signoff.csv``, the stage summaries and the own scripts).

==================================  ============================================
Figure                              Value
==================================  ============================================
synthesized cells                   44,049 (3,798 flops)
final instances, without fill       49,328 standard cells, 6,275.7 um2
die / core                          157.68 x 78.84 um / 11,925 um2
utilization (floorplan check)       52.97% against 54%
setup / hold slack, sign-off        +23.5 ps / +11.0 ps, worst over SS, TT, FF
                                    and both modes
lclk insertion (SS, from the pin)   mean 238.0 ps, latest 252.7 ps, skew 37.3 ps
hclk insertion (SS, from the pin)   mean 367.8 ps, latest 387.6 ps, skew 33.8 ps
hold buffers by class               4,309 (7.01% of cell area): crossing 2.37%,
                                    scan 4.14%, port 0.47%, other 0.03%
power (workload, TT)                7.23 mW
IR drop                             pass at 0.6% (VDD and VSS fed over their
                                    15 M6 pin shapes)
scan chains (shift simulation)      16 chains of 228 to 240 flops, all return
                                    the pattern
four-state reset simulation         no control output unknown from k0+12 to
                                    k0+104
==================================  ============================================

The report lines that remain are these::

   FAIL  rtl  fail registers: 2 of 3868 registers' next states differ from
         the RTL: u_corr_baseline.u_tree.valid_chain, u_ted_mm.u_tree.valid_chain
   FAIL: hclk cdr_lane insertion 387.6 ps over 320 ps
   FAIL: lclk cdr_lane insertion 252.7 ps over 250 ps

In ``ted_mm`` the adder tree's first valid stage and ``prod_vld`` both load
``word_vld`` with the same reset, so they are equal registers. The check
reads the RTL with its own synthesis, which merges them, while the flow now
keeps equal registers apart, and the pairing fails on these two. The
equivalence of the synthesis and final netlists and the gate-level runs of
the testbench on both netlists pass. The row stays open. The hclk miss is
the third of three tree builds (runs 06, 07 and this one) and stays open
with its cause in run 07.
