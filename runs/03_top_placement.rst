.. ======================================================================
.. 03_top_placement.rst    first placement of the top
.. ======================================================================

================================
Run 03: First Placement of cdr_quad
================================

The top was taken through floorplan, power grid, scan stitching and
global placement on the abstract of the partition placed in run 02
(169.3 x 84.2 um, ``DET_POSITIONS`` = 48), with the flow SDC at the SS
corner, on the working tree of commit 81027f3. The die grew to
745.6 x 147.4 um from the plan's 610 x 128 um, because the partition is
1.55 times its planned area.

The first grid stopped in pdngen::

    [ERROR PDN-0179] Unable to repair all channels. Remaining channel on M5

M7 to M9 had been joined to the M5 straps with no M6 between them. The
band now carries M6 straps only outside the bus paths (a north strip, the
edge columns and the channels), and ``check_power_grid`` finds both nets
connected.

The placement figures (``build/cdr_quad/reports/place_summary.rpt``) are
shown in the following table.

==================  ==================================
Figure              Value
==================  ==================================
placed instances    20,989 (12,716 cells and macros)
utilization         58.89% of the core, macros included
scan chains         64, at most 313 flops, 128 lockup latches
lclk0..3 WNS        -94.6, -76.9, -79.9, -51.7 ps
fclk WNS / TNS      -503.8 / -34,788 ps
sclk WNS            -1,502 ps
rclk WNS            +5,295 ps
global route        0 overflow with 50 rounds (17,212 with 10)
==================  ==================================

The worst ``fclk`` paths are scan hops from a lane-clock lockup latch into
``nb_pipe``, which the flow SDC times as functional crossings; without them
``fclk`` is -169 ps at the ``nb_out`` ports. The ``sclk`` figure comes from
the 4.0 ns input budget of ``scan_en`` into the falling-edge SRAM
registers, for which repair built a chain of 35 buffers. The lane clocks
are limited by partition outputs that pass ``lane_bridge`` into the
falling-edge SRAM registers, which have half a period. These three are the
next constraint and RTL work. Clock trees, routing and sign-off were not
run.
