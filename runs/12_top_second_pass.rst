.. ======================================================================
.. 12_top_second_pass.rst  second pass of the top, built by make
.. ======================================================================

======================================
Run 12: Second Pass of cdr_quad by make
======================================

The top was rebuilt from its netlist to GDS by ``make
build/cdr_quad/6_final.gds`` on the partition views of run 11, with the
fixes that run 10 called for, and judged by ``make signoff-cdr_quad``, then
again by ``signoff run signoff/cdr_quad.toml --record`` once the pending
rows matched (commit a37c96a).
Four earlier attempts of this pass were stopped at the tree or at global
route, once their reports showed the cause that the next one fixed. The
flow took about 50 minutes on 8 threads, the sign-off run about 30
minutes on 6.

The changes against run 10 are listed below, each with the report line
that asked for it.

- A strip of 16 rows (4.32 um) below the partitions holds the port
  buffers and hold cells of the slicer and AFE ports. The slicer inputs are
  no longer kept unbuffered, so the port check and hold repair can reach
  them (run 10: 1,613 ports with no buffer, hold -164 ps at
  ``u_lane2/slc_dec[95]``).
- The lane clock port stands below the partition's ``lclk`` pin. The mux
  is placed at the port after the tree, because the tree builder had moved
  it to (519.6, 54.8) um, and drives two buffers beside it, one for the
  partition pin and one towards the root. The pin arrives at 97.6 ps from
  the port against 165 ps in the first attempt, where the mux sat 80 um
  from the pin and drove the long wire itself (99 ps slew).
- ``scan_clk`` reached the lane muxes 160 ps apart (FF). Every mux's scan
  input is delayed to the latest (331.5 ps at SS), and the slicer inputs'
  shift hold no longer asks for two delay cells each, which had broken
  their setup (-167.7 ps at ``l3_slc_vld``).
- Each SRAM clock pin hangs on its feed net through a buffer of its own.
  Hung directly, it delayed one leaf of falling-edge registers by 267 ps
  (hold -176.3 ps at ``u_gain3/wdata_q[44]``).
- The lockup latches stand at the flop they feed. Placed at the partition
  pin, their output left half a period late for a long wire (setup
  -65.8 ps at ``u_bridge2/read_hold[4]``).
- Chains run: the lane's falling-edge flops, the partition chain, the fclk
  and rclk flops nearest to the partition, and the lane's rising-edge
  flops, so that every chain ends on its lane clock. A synchronizer's
  second stage follows its first.
- The bus flops are fenced to the outer 9 um of the edge columns. The M6
  straps now cross the SRAM row, and only the corridor stays free of them.
- The SDC bounds the scan hops between lclk0/lclk3 and fclk by a maximum
  delay in place of asynchronous groups, gives the half-cycle paths from
  ``scan_in`` into the falling-edge chain heads a second lane period in
  functional mode, and times every port on sclk in the flow as well.
- Route repairs slew and capacitance on the global routes (run 10: 1.1 ns
  on a 177 um bus net). The partitions' reset pins are listed as a crossing
  of scheme other, since each partition synchronizes its reset itself.

The verdict is SIGNOFF OPEN (the run with ``--record``): the checks that
fail all stand in ``signoff/pending`` with their figures, and levels is
open on the partition's OPEN. The main figures are given in the following
table, against run 10.

====================================  ==================  ==================
Figure                                Run 10              Run 12
====================================  ==================  ==================
die                                   699.0 x 142.0 um    699.0 x 146.3 um
top cell area (sign-off)              2,531 um2           2,871 um2
route, overflow and router violations 0, 0                0, 0 (17.6% used)
setup slack, sign-off                 -269 ps             -178 ps
hold slack, sign-off                  -253 ps             -131 ps
slew violations (SS)                  1,038 pins          245 pins
ports with no buffer                  1,613               0
crossings without an entry            61                  20
static drop, VDD / VSS                38.7% / 40.5%       2.42% / 2.46%
partition pin, flat from the port     170 to 260 ps       104.9 to 106.3 ps
partition lclk registers, flat        523 to 712 ps mean  319 to 320 ps mean
top lane registers, flat              398 to 648 ps mean  403 to 521 ps mean
hold buffers (own script)             12.03%              13.07%
SLVT, levels combined                 2.42%               2.06%
scan shift, reset X simulation        64 of 64, pass      64 of 64, pass
====================================  ==================  ==================

The main remaining miss is the top's register trees, which the after-tree
hook delays to the partitions' mean on the tree builder's estimate (clock
wires taken on M5). Extracted, they came out 70 to 190 ps later than that
estimate, while the partition pins moved by 8 ps, so the top's lane
registers stand 200 to 320 ps behind the partitions' (insertion-skew
script)::

   lclk3    cdr_quad     407     521.3     472.4     618.0     145.6   350   80 FAIL
   lclk3    u_lane3     2879     319.6     296.4     334.3      38.0   350   80 ok

That skew is what flat timing and sign-off see on the paths between the
levels (-131.5 ps of shift hold at FF from the register port into lane 3)
and in the port skew. The bus crosses the die in one fclk period through
about 870 ps of repeaters and misses by 178 ps at SS. The 20 chains that
still end on fclk or rclk flops are those whose share of the lane's flops
held only falling-edge flops, so no rising-edge flop of the lane followed
the shared ones, by the stitching order.

Not run: a flat hold repair across the levels, and any ECO for setup on
the routed top.
