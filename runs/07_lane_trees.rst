.. ======================================================================
.. 07_lane_trees.rst       separate lclk and hclk trees of the partition
.. ======================================================================

=================================================
Run 07: Separate Clock Trees and ECO of cdr_lane
=================================================

The partition of run 04 was taken through new tree, hold, route and ECO
stages with 8 threads (``flow/pnr/cts.tcl``, ``hold.tcl``, ``route.tcl``,
``eco.tcl`` of commits 7a9ad2b and e6cc371 on RTL 0814ab3). Every stage
loads one corner. Figures are SS with the flow SDC unless a corner is named.

In run 06 the tree builder reached the hclk registers through the divider
mux's test input and padded every lclk branch with delay buffers to their
latency (76 buffers, 390.5 ps mean). The test input is now taken off lclk
while the trees are built, so lclk and hclk get trees of their own, and it
is joined to the lclk root afterwards. Three tree builds were compared, as
shown in the following table (``cts_summary.rpt`` of each build).

=============================  ==============  ==============  ==============
Figure (SS, after the tree)    Run 06          Divider at the  Divider on the
                                               root buffer     port, gates up
=============================  ==============  ==============  ==============
lclk insertion, mean           460.2 ps        234.8 ps        250.3 ps
hclk insertion, mean           437.4 ps        442.1 ps        379.3 ps
hold WNS lclk / hclk           22.4 / 26.6 ps  -52.0 / -215.9  -58.1 / -141.2
                               (after repair)  ps              ps
hold buffers (FF, then SS)     2,585           3,957 at FF     3,820
=============================  ==============  ==============  ==============

The hclk path starts with the divider flop (77 to 90 ps from clock to
output at SS), its select inverter and the AO22, about 125 ps in all, and
its own tree then takes as long as the lclk tree. Moving the divider onto
the lclk port and sizing up the two gates (SLVT) took 63 ps off, which
leaves hclk 129 ps behind lclk. Every lclk to hclk path launched on the
shared edge needs hold delay for that skew, which is most of the 3,820
hold buffers (6.2% of cell area).

Those buffers then cost setup on the lclk to hclk paths that launch on the
other edge. After global route, setup read -1.6 ps (lclk) and -59.7 ps
(hclk). A setup repair on the routed database stopped at missing global
routes (RSZ-0074) and, by sizing alone, crashed in the global router's
callback, so setup is now repaired after global routing with a 15 ps
margin and no buffer removal (28 threshold swaps).

==================================  ===================  ===================
Figure                              SS                   FF
==================================  ===================  ===================
setup WNS lclk / hclk (extracted)   +50.1 / +30.0 ps     +158.9 / +372.4 ps
hold WNS before the ECO             +36.0 ps (lclk)      -22.5 ps (hclk)
ECO hold buffers                    0                    5
global route                        0 overflow, 19.7% used
detailed route and ECO route        0 violations
==================================  ===================  ===================

The first sign-off of this layout is run 08. The hclk insertion stays over
its 320 ps share: the divider's own delay cannot be hidden in a tree that
starts after it, and an ICG-based divider would need an RTL change.
