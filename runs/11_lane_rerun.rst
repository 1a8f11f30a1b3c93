.. ======================================================================
.. 11_lane_rerun.rst       partition rerun from global route, OPEN
.. ======================================================================

====================================================
Run 11: cdr_lane Rerun from Global Route, Signed Off
====================================================

The route stage gained a slew and capacitance repair on the global routes
(``repair_design`` ahead of the setup repair), after the top's first pass
showed a 177 um bus net at 1.1 ns of slew, which the placement's mean layer
RC had hidden. The ECO's incremental global route now allows congestion
over the partitions at the top. Both scripts are shared, so ``make
build/cdr_lane/6_final.gds views`` redid the partition from its route stage
(the stamps of synthesis, floorplan, placement, tree and hold were
unchanged). The partition was then judged by ``make signoff-cdr_lane``.
The stages took about 18 minutes on 8 threads and the sign-off run about
19 minutes on 4.

The verdict is SIGNOFF OPEN: 27 checks pass, and only the row of
``cdr_lane:rtl:registers`` stands, unchanged from run 09. The figures
before and after are given in the following table.

==================================  ==================  ==================
Figure                              Run 09              Run 11
==================================  ==================  ==================
setup slack, sign-off               +23.5 ps            +27.0 ps
hold slack, sign-off                +11.0 ps            +11.1 ps
route stage, SS lclk / hclk WNS     --                  +36.2 / +27.0 ps
cell area (sign-off)                6,275.7 um2         6,276.0 um2
utilization (floorplan check)       52.97%              52.98%
IR drop (sign-off, limit 0.6%)      pass                0.25%
power (workload, TT)                7.23 mW             7.25 mW
hold buffers by class               7.01%               7.01%
lclk insertion, latest (SS)         252.7 ps            252.4 ps
hclk insertion, latest (SS)         387.6 ps            385.5 ps
scan shift, reset X simulation      16 of 16, pass      16 of 16, pass
==================================  ==================  ==================

The repair found almost nothing to do in the partition, whose wires are
short, so the result stands within a few picoseconds of run 09. The insertion
misses of run 09 remain (lclk 2.4 ps over 250 ps at the latest register,
hclk 65.5 ps over 320 ps), and ``rtl`` still reports the two valid stages
that the check's own synthesis merges.
