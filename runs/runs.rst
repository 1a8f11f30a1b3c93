.. ======================================================================
.. runs.rst                table of flow runs
.. ======================================================================

====
Runs
====

Every run of the flow that decided something is listed in the following
table. Slack figures are setup at the SS corner with the flow SDC, ideal
clocks and estimated parasitics, unless the stage says otherwise. Sign-off
rows give the sign-off run's worst slack over its modes and corners. For the
top, WNS lclk is the worst lane clock and TNS is that of fclk, its worst
clock. Hold is the worst hold slack in ps over the corners. A dash means
that the stage did not produce the figure. A bench row ran the benches
and the test command, and no flow stage.

====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
Run   Level      DET_POS   Stage       WNS lclk     WNS hclk     TNS          Hold  Overflow  DRC   Area (um2)   Record
====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
01    cdr_lane   48        synthesis   --           --           --           --    --        --    6,477        01_first_synthesis.rst
02    cdr_lane   48        placement   -86.2 ps     -181.4 ps    -2,703 ps    --    --        --    6,594        02_lane_placement.rst
03    cdr_quad   48        placement   -94.6 ps     --           -34,788 ps   --    17,212    --    2,283        03_top_placement.rst
04    cdr_lane   24        placement   +81.1 ps     +259.8 ps    0 ps         --    0         --    5,663        04_detector_positions.rst
05    cdr_quad   24        placement   -83.5 ps     --           -29,990 ps   --    0         --    2,167        05_top_placement_24.rst
06    cdr_lane   24        route       +3.4 ps      +37.8 ps     0 ps         -36   0         0     --           06_lane_route.rst
07    cdr_lane   24        route, ECO  +50.1 ps     +30.0 ps     0 ps         -23   0         0     --           07_lane_trees.rst
08    cdr_lane   24        sign-off    --           --           --           -30   0         0     --           08_lane_signoff_first.rst
09    cdr_lane   24        sign-off    +23.5 ps     --           0 ps         +11   0         0     6,276        09_lane_signoff.rst
10    cdr_quad   24        sign-off    -269 ps      --           --           -164  0         0     2,531        10_top_first_pass.rst
11    cdr_lane   24        sign-off    +27.0 ps     --           0 ps         +11   0         0     6,276        11_lane_rerun.rst
12    cdr_quad   24        sign-off    -178 ps      --           --           -131  0         0     2,871        12_top_second_pass.rst
13    cdr_quad   24        global rt.  -41.3 ps     --           --           --    0         --    2,792        13_top_revision_placement.rst
14    cdr_lane   24        sign-off    --           +22.4 ps     0 ps         +14   0         0     6,176        14_lane_clock_gate.rst
15    cdr_quad   24        sign-off    -65.5 ps     --           --           -82   0         0     --           15_top_revision.rst
16    cdr_quad   24        sign-off    -72.3 ps     --           --           -64   0         0     --           16_top_closure.rst
17    cdr_lane   24        sign-off    --           +22.4 ps     0 ps         +14   0         0     6,176        17_lane_rebuild.rst
18    cdr_quad   24        sign-off    -23.0 ps     --           --           +2    0         --    --           18_top_eco_corners.rst
19    cdr_quad   24        sign-off    +33.1 ps     --           --           +3    0         0     --           19_top_fenced_sync.rst
20    cdr_lane   24        sign-off    --           +22.4 ps     0 ps         +14   0         0     6,176        20_clean_rebuild.rst
20    cdr_quad   24        sign-off    +31.4 ps     --           --           +6    0         0     --           20_clean_rebuild.rst
21    cdr_quad   24        sign-off    +35.1 ps     --           --           +4    0         0     --           21_clock_eco_names.rst
22    cdr_quad   24        sign-off    +35.1 ps     --           --           +4    0         0     --           22_view_derates.rst
23    cdr_lane   24        sign-off    --           +22.4 ps     0 ps         +14   0         0     6,176        23_release.rst
23    cdr_quad   24        sign-off    +35.1 ps     --           --           +4    0         0     --           23_release.rst
24    cdr_lane   24        sign-off    --           +22.4 ps     0 ps         +14   0         0     6,176        24_holding_bench.rst
24    cdr_quad   24        sign-off    +35.1 ps     --           --           +4    0         0     --           24_holding_bench.rst
25    cdr_quad   24        bench       --           --           --           --    --        --    --           25_read_holding_bench.rst
====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
