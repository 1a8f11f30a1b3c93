.. ======================================================================
.. 02_lane_placement.rst   first placement of the partition
.. ======================================================================

=================================
Run 02: First Placement of cdr_lane
=================================

The first full-size netlist (47,802 cells, 4,222 flip-flops, 6,133 um2,
``DET_POSITIONS`` = 48, working tree between commits e556558 and c04de0c)
was taken through floorplan, scan swap, global placement and scan
stitching with the flow SDC at the SS corner, with 4 threads. The core from
the sizing formula of the specification, section 7.1, is 13,717 um2, built
as 167.184 x 82.080 um. This is 1.55 times the plan's first outline of
136 x 67 um.

The placement summary (``build/cdr_lane/reports/place_summary.rpt``) is
shown in the following table.

======================  ============
Figure                  Value
======================  ============
placed instances        50,055
utilization             48.05%
lclk WNS / TNS          -86.2 / -349 ps (9 endpoints)
hclk WNS / TNS          -181.4 / -2,353 ps (22 endpoints)
sclk WNS                +4,288 ps
scan chains             16, at most 274 flip-flops, no lockup latch
run time                floorplan 43 s, place 2 min 47 s
======================  ============

The worst ``hclk`` path runs from ``u_innov_var/alpha[0]``, an ``lclk``
register, to ``u_innov_var/variance[22]`` through 30 levels: a ripple add
of about 25 bits after the variable shift, timed in one ``lclk`` period
because it starts on ``lclk``. The worst ``lclk`` path runs from
``u_innov_var/restart_snap`` (80 loads) through a serial leading-one
detector of 10 AO21 gates in ``u_recip_pq``. A TIELO in ``u_ted_mm`` drove
609 tree inputs with 3.5 ns of slew.

The fixes sent to the RTL were an ``hclk`` copy of the variance settings
and fast adders in ``innov_var``, a tree leading-one detector in
``recip_pq``, and the merge of the trees into their units at synthesis.
Global routing was not judged in this run.
