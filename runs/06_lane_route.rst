.. ======================================================================
.. 06_lane_route.rst       first clock tree and route of the partition
.. ======================================================================

============================================
Run 06: First Clock Tree and Route of cdr_lane
============================================

The placed partition of run 04 was taken through the clock tree and
routing with 8 threads, on the scripts ``flow/pnr/cts.tcl`` and
``flow/pnr/route.tcl`` as committed with this record (on top of commit e8832b3). The tree was built
with the M5 clock-wire RC, the SDC was read again with the tree built, and
setup and hold were repaired with the SS and FF libraries in one session.
Routing ran on M2 to M6. Timing after routing was taken with parasitics
extracted one corner a session, outside the flow scripts.

The main figures are shown in the following table (``cts_summary.rpt``,
``route_summary.rpt`` and the extracted sessions).

=================================  ===================  ===================
Figure                             SS                   FF
=================================  ===================  ===================
lclk insertion, mean / spread      390.5 / 65 ps        230.5 / 39 ps
hclk insertion, mean / spread      337.6 / 74 ps        185.3 / 48 ps
setup WNS lclk / hclk (extracted)  +3.4 / +37.8 ps      --
hold WNS lclk / hclk / sclk        -27.1 / -21.7 /      -24.0 / -20.6 /
(extracted)                        -36.2 ps             -31.4 ps
hold buffers                       2,585 at the tree, 1,236 at global route
global route                       0 overflow, 19.4% used
detailed route                     0 violations
=================================  ===================  ===================

The route is clean, but the partition does not close. Hold misses at both
corners (159 endpoints at FF on lclk, 174 on sclk) because the repair
worked from estimates that disagree with extraction. With SS and FF loaded
together the divided clock takes the slow latency up to its divider at FF,
so the repair saw hold misses on ``hclk`` of -63 ps that extraction does
not show, and spent setup margin on them (lclk setup went from +91.2 to
+3.4 ps). The real misses come from skew within the clock under the 5%
derates. The insertion delay is over the partition's budget of 250 and
320 ps: the tree builder padded the lclk branches with about 12 BUFx12
delay buffers each to match the hclk branch, which it reaches through the
divider's mux.

The next run repairs hold one corner a session on extracted parasitics and
builds the lclk and hclk trees without the padding. Antennas, fill, the
hold-buffer classes and sign-off were not run. After the run the scripts
were edited in their comments and in how the root buffer is found (now by
name); the run found the same buffer, and the committed scripts have not
been run again.
