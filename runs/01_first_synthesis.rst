.. ======================================================================
.. 01_first_synthesis.rst  first synthesis of the partition
.. ======================================================================

=====================================
Run 01: First Synthesis of cdr_lane
=====================================

The partition was synthesized at full size with ``DET_POSITIONS`` = 48, on
the working tree between commits e556558 and c04de0c, with Yosys and ABC
against the ASAP7 SS libraries and the hierarchy kept. The counts are taken
from ``build/cdr_lane/reports/synth_count.txt``::

    design           cdr_lane
    cells               50480
    flops                4269
    clock_gates            74

The count is 1.87 times the 27,000 instances of the estimate. The cells
are spread as shown in the following table.

==================================  =======  ===============
Units                               Cells    Depends on N
==================================  =======  ===============
kalman_update                       12,833   no
recip_pq                            10,177   no
three detector trees (csa_tree)      9,792   yes
innov_var                            5,166   no
lane_regs                            3,269   no
products, adders, slicer_in, rest    9,243   mostly
==================================  =======  ===============

Two causes were found. The ``hclk`` arithmetic was written with every
multiply in parallel for each channel (20 multipliers), although the plan
shares the reciprocal between the three channels within a window. Second,
the kept hierarchy left the constant rows of the trees as tie cells (one
TIELO drove 609 tree inputs), so no constant was folded.

The fixes that followed were: the TED tree no longer adds the tap-1
products a second time (commit f188a25, 1,130 cells), synthesis merges the
trees, adders and product cells into their units, and the ``hclk``
arithmetic is shared between channels. The choice of ``DET_POSITIONS`` is
made on the netlist after these changes, in run 03.
