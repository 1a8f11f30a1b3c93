.. ======================================================================
.. runs.rst                table of flow runs
.. ======================================================================

====
Runs
====

Every run of the flow that decided something is listed in the following
table. Slack figures are setup at the SS corner with the flow SDC, ideal
clocks and estimated parasitics, unless the stage says otherwise. A dash
means that the stage did not produce the figure.

====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
Run   Level      DET_POS   Stage       WNS lclk     WNS hclk     TNS          Hold  Overflow  DRC   Area (um2)   Record
====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
01    cdr_lane   48        synthesis   --           --           --           --    --        --    6,477        01_first_synthesis.rst
02    cdr_lane   48        placement   -86.2 ps     -181.4 ps    -2,703 ps    --    --        --    6,594        02_lane_placement.rst
====  =========  ========  ==========  ===========  ===========  ===========  ====  ========  ====  ===========  ===============================
