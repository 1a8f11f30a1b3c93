.. ======================================================================
.. 04_detector_positions.rst  partition size and detector positions
.. ======================================================================

=============================================
Run 04: Detector Positions and Second Placement
=============================================

The partition was synthesized on commit 7c60807 at ``DET_POSITIONS`` = 48
and on commit c20d593 at 24, with the same script.
The counts (``build/cdr_lane/reports/synth_count.txt``) are shown in the
following table.

=============================  ========  =======  =================
DET_POSITIONS                  Cells     Flops    Detector units
=============================  ========  =======  =================
48                             49,176    4,260    10,671 cells
24                             44,173    3,766     5,619 cells
=============================  ========  =======  =================

The detector units (``slicer_in``, ``ted_mm``, ``corr_tap1``,
``corr_baseline``) scale with the positions, and the rest does not. The
``hclk`` update path, the reciprocal and the lane registers hold about
38,500 cells at any N, which is more than the whole estimate of 27,000.
Among the accepted figures, 24 positions comes nearest the estimate, so
``DET_POSITIONS`` is 24. The partition remains 1.67 times the estimate at
placement (45,201 instances against 27,000). No cell was added or removed to
approach the figure.

The 24-position netlist was placed on commit c20d593 with 3
threads. The outline from the sizing formula of the specification, section
7.1, is 155.5 x 76.7 um of core. The results are compared with run 02 in
the following table.

==================  ==================  ==================
Figure              Run 02 (48)         Run 04 (24)
==================  ==================  ==================
placed instances    50,055              45,201
core (um)           167.2 x 82.1        155.5 x 76.7
utilization         48.05%              47.49%
lclk WNS / TNS      -86.2 / -349 ps     +81.1 / 0 ps
hclk WNS / TNS      -181.4 / -2,353 ps  +259.8 / 0 ps
sclk WNS            +4,288 ps           +4,481 ps
==================  ==================  ==================

Setup at placement now meets both lane clocks at the SS corner, with the
faster variance, reciprocal-input and register-read paths of commit
7c60807 and the shorter trees. Hold, clock trees and routing were not run.
