.. ======================================================================
.. 05_top_placement_24.rst  top placement on the 24-position partition
.. ======================================================================

==============================================
Run 05: Top Placement on the 24-Position Lane
==============================================

The top was synthesized and placed on commit c20d593 with 3 threads, on
the abstract of the partition of run 04 (157.7 x 78.8 um). The die is
699.0 x 142.0 um. Global routing now runs with the stock 50 rounds and
reports its usage. The figures (``build/cdr_quad/reports/place_summary.rpt``)
are compared with run 03 in the following table.

==================  ======================  ======================
Figure              Run 03 (48 positions)   Run 05 (24 positions)
==================  ======================  ======================
die (um)            745.6 x 147.4           699.0 x 142.0
placed instances    20,989                  19,986
utilization         58.89%                  57.61%
lclk0..3 WNS (ps)   -94.6 -76.9 -79.9 -51.7 -83.5 -52.2 -69.2 -51.9
fclk WNS / TNS      -503.8 / -34,788 ps     -505.1 / -29,990 ps
sclk WNS            -1,502 ps               -1,482 ps
rclk WNS            +5,295 ps               +5,303 ps
global route        17,212 overflow (10)    0 overflow, 18.8% used
longest chain       313 flops               276 flops
==================  ======================  ======================

The causes of run 03 stand. The lane clocks are limited by partition
outputs that pass ``lane_bridge`` into the falling-edge SRAM registers,
which leaves half a period for the partition's output budget, the route and
the arbitration. The ``fclk`` paths are scan hops from lane-clock lockup
latches into ``nb_pipe``, timed as functional crossings because the flow
SDC leaves ``scan_en`` free. The ``sclk`` paths start at the 4.0 ns
input budget of ``scan_en``. The fixes are for the next pass: a flow
exception with a written reason for the scan hops between functional
clocks, a registered copy of the partition's SRAM requests in the bridge,
and a buffer tree for ``scan_en``. The top's placed timing is therefore
not within 5% of each period.
