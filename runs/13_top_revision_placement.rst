.. ======================================================================
.. 13_top_revision_placement.rst  top revision judged at global route
.. ======================================================================

===============================================
Run 13: Top Revision Judged at Global Route
===============================================

The revised top (bus stages in two fenced groups, one clock domain per
scan chain, lane trees without padding) was placed and taken through the
tree and global route on the partition views of run 11, by ``make`` with
the partition's views held old (``-o``). Detailed routing was stopped once
the global-route reports had been read. A second tree was built from the
same placement in a scratch folder with the root repeaters described
below, and routed globally in a session of its own.

Placement met the plan. The stitching wrote 73 chains, the longest of
272 flops across levels, with 64 lockup latches, all of them where a
partition chain passes to the top's flops of its lane::

   0            229         9     238        1  u_lane0 lclk0
   64             0       238     238        0  lclk0
   68             0       272     272        0  fclk
   72             0        93      93        0  rclk

The bus stages were fenced at 232.8 um and 466.2 um. After setup repair
on the global routes, fclk met at SS (+15.3 ps). Before repair, the east
leg (``east_q`` to ``nb_out``) was the tightest, at -1.1 ps at placement
with its 450 ps port delay, so the stages were moved to 0.315 and 0.720 of
the width (220.2 um and 503.3 um) for the next run: the port legs carry
the port delays and the middle leg has 835 ps.

Three causes were found in the reports.

- Hold buffers. The hold stage at FF added 2,321 buffers (8.48% of the
  top's cell area), 2,267 of them on scan inputs: 1,064 in the bus stages,
  808 on falling-edge SRAM registers, 395 in the bridges and register
  port. Before repair, the scan hops' hold slack at FF was 5 to 20 ps on
  2,148 of 2,400 hops and negative on 37. The 20 ps margin, not the
  hops, asked for the buffers. The top's margins are now 5 ps.
- Lane trees. The tree builder estimated the top's lane registers at 176
  to 201 ps. On global routes they stood at 289 to 419 ps. The wire from
  each lane's root buffer at the south port to its tree in the band went
  round the partition through a channel (M4 149 to 177 um, M5 85 to
  144 um) and took 192 ps at ``clkbuf_0_lane_clk[0]``. Two repeaters per
  lane, at the ends of the nearest channel, gave 280 to 323 ps on global
  routes, under the partitions' flat mean, so the clock ECO after
  detailed route only adds delay.
- fclk. ``repair_design`` at placement cloned the fclk mux (1,088 sinks),
  and the clone grew a tree of its own for the east stage, 90 ps ahead of
  the west one (190 against 281 ps). The muxes are now kept from repair
  at placement.

==================================  =================  ==================
Figure                              run 13 tree        with repeaters
==================================  =================  ==================
top lane registers, CTS estimate    175.6 to 200.6 ps  258.7 to 289.2 ps
top lane registers, global route    288.9 to 419.3 ps  279.9 to 323.4 ps
fclk, global route                  271.6 ps mean      263.4 ps mean
hold buffers after the hold stage   2,321 (8.48%)      not run
route overflow                      0                  0
==================================  =================  ==================

Not run: detailed route, extraction and sign-off of this placement.
