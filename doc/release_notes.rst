.. ======================================================================
.. release_notes.rst       contents and figures of release 1.0
.. ======================================================================

=========================
Quad CDR: Release Notes
=========================

1. Release 1.0
==============

Release 1.0 hands ``cdr_quad`` to chip integration: the quad receive
clock-data-recovery and baseline tracker of a 106.25 Gb/s PAM4 serdes in
ASAP7, built as four placements of the lane partition ``cdr_lane`` under a
top with eight SRAMs, a register port and the neighbor's bus. The chip
places 128 copies. How to place and feed them is given in the integration
notes.

2. Contents
===========

The release contains the parts listed in the following table. Every file
is in the repository except the views, which are built from it.

========================  ==================================================  =============================================
Part                      Files                                               Contents
========================  ==================================================  =============================================
RTL                       ``rtl/common``, ``rtl/lane``, ``rtl/top``           SystemVerilog, one module per file; file
                                                                              lists in ``design.json`` and
                                                                              ``designs/cdr_lane.json``
Testbench                 ``tb/``, ``model/``, ``tests/cases``                self-checking testbench of the top,
                                                                              reference model and error budget, test
                                                                              inputs and the bad cases of the own checks
SRAM models               ``sim/``                                            simulation models of both SRAMs
Constraints               ``constraints/<level>.sdc``, ``.func.sdc``,         flow SDC and one SDC a mode, per level
                          ``.shift.sdc``
Flow                      ``Makefile``, ``flow/``                             synthesis, scan, floorplan, power grid,
                                                                              placement, clock tree, routing, ECO and
                                                                              view scripts
Sign-off configuration    ``signoff/``                                        configuration and limits of each level,
                                                                              bump feed points, pending rows
Own checks                ``scripts/``                                        scan shift and four-state reset
                                                                              simulations, flat timing, insertion and
                                                                              skew, hold buffers, SLVT share, floorplan
                                                                              check, bump feed points
Documents                 ``doc/``, ``runs/``, ``README.md``                  specification, interface, design review,
                                                                              integration notes, these notes, run records
Views                     ``build/<level>/views``                             built by ``make views`` (section 3)
========================  ==================================================  =============================================

3. Building the Views
=====================

The views are built from a clean checkout with the installed tools.
``make signoff`` builds both levels from their netlists to GDS, the
partition first, runs the sign-off command on each level and then the own
checks. ``make views`` then writes the hand-off views of each level from
its final database into ``build/<level>/views``:

* GDS, streamed by KLayout from the final DEF with the kit's cell layouts
  (the top also takes the partition's GDS, and the SRAM cells stay empty);
* LEF abstract of the outline, pins and obstructions;
* Liberty at SS, TT and FF, each corner written in an OpenROAD session of
  its own from the final database with that corner's extracted parasitics
  and an SDC without ``set_driving_cell``;
* the final netlist, the SPEF of each corner and the SDC of each mode;
* the hold-buffer report by endpoint class.

The top is placed and timed on the partition's LEF and Liberty views, so
the partition's views are built before the top's floorplan.

4. Release Run
==============

The release run is identified in the following table. Both levels were
judged from clean clones of the release commit, with their build folders
linked to the content-stamped build, in which every stage was up to date.

======================  =====================================================================
Field                   Value
======================  =====================================================================
release commit          f8c2f8a
cdr_lane                run 14, ``runs/14_lane_clock_gate.rst``; ``signoff run
                        signoff/cdr_lane.toml --release``: SIGNOFF PASS, 27 checks
cdr_quad                run 15, ``runs/15_top_revision.rst``; ``signoff run
                        signoff/cdr_quad.toml --release``: SIGNOFF FAIL, 21 checks pass,
                        slack, electrical and clocks open, crossings, equiv, rtl and ir
                        failing only on pending rows of run 12 that no longer applied, and
                        record on figures not yet recorded
Signed off              cdr_lane yes; cdr_quad and the block no
======================  =====================================================================

``make signoff`` was not rerun as a whole from the clean clone: its stages
were up to date by content, and the release runs above stand for its
sign-off part. The own checks ran in the working checkout on the same
databases (``make -k own-checks``).

5. Figures
==========

The measured figures against the targets are those of the README's
table, which names the run of each. The main ones are listed in the
following table, at SS unless stated.

=====================================  ==============================  ==============================================
Figure                                 Target                          Measured (runs 14, 15)
=====================================  ==============================  ==============================================
loop latency, update interval          at most 20, one per 8 cycles    12, 8
setup, sign-off                        no negative slack               cdr_lane +22.4 ps; cdr_quad -65.5 ps
hold, sign-off                         no negative slack               cdr_lane +14.2 ps; cdr_quad -82.3 ps
partition insertion from its pin       lclk 250, hclk 320 ps           224.3, 270.4 ps latest
flat insertion, top lane registers     350 ps                          291.0 to 316.3 ps mean, 364.1 ps latest
fclk insertion and skew                350, 80 ps                      354.1 ps latest, 130.6 ps
hold-buffer area                       under 8% a level                6.15%, 2.91%
static IR drop                         0.6%, 2.4%                      0.32%, 2.00%
scan chains                            at most 400 flops               16 and 73 chains, longest 272, all shift
=====================================  ==============================  ==============================================

6. Open Items
=============

Every miss stands in ``signoff/pending`` with its figure: at the top the
sign-off checks ``slack`` (east bus leg to ``nb_out``, ``nb_in`` hold at
the west stage, shift hold into ``u_bridge3``), ``electrical`` (17 slew
pins, 92 unbuffered AFE output ports) and ``clocks`` (port skew of lclk0,
lclk2 and fclk, one clock slew), and the own checks of flat timing and
flat insertion and skew. The integration notes, section 9, give each
item with its figure. The figures that rest on the kit's SRAM views are
estimates (integration notes, section 7). The partition's hclk timing
views take the hclk registers on lclk, because the timing model writer
gave no arcs behind the divider's gate.

7. After Release 1.0
====================

The top was rebuilt after the release in run 16 (``runs/16_top_closure.rst``)
on the same partition views, with its clock trees kept from timing
repair, the bus stages balanced after detailed route, buffered outputs
and an electrical repair on the extraction. ``electrical`` now passes,
``nb_in`` hold, fclk insertion (350.0 ps) and skew (44.9 ps) and the top
hold-buffer area (0.70%) are met; the east bus leg (-72.3 ps), shift hold
from ``scan_en`` at FF (-63.7 ps) and lane 3's top tree (124.7 ps of skew)
remain open. The README gives the current figures; sections 4 to 6 above
stay those of the release.

Both levels were then rebuilt. The partition, built from an empty folder
in run 17, gave the figures of run 14 and SIGNOFF PASS. The top of run 19
(``runs/19_top_fenced_sync.rst``) repairs setup on its extraction, repairs
hold with the slow and fast corners loaded together, holds each lane's
request synchronizer above its partition and takes ``scan_in`` out of the
functional timing. It gave SIGNOFF PASS with 29 checks, and every own
check passes at both levels. The README gives the figures of these runs.

A second build of run 19's top did not give the same database. Run 20
(``runs/20_clean_rebuild.rst``) orders the bus stage groups by name,
renames the fclk mux clone whose name the flow's SPEF reads could not
resolve, and sizes cells on the last ECO pass. Both levels were rebuilt in
a clean clone and gave SIGNOFF PASS with every own check passing, and a
second build of the top gave the same database byte for byte.

Run 21 (``runs/21_clock_eco_names.rst``) renames the fclk mux clone ahead
of the clock ECO's first extraction, so that one delay cell balances the
bus stages. Run 22 (``runs/22_view_derates.rst``) writes the partition's
views with the derate of each input, which ``write_timing_model`` leaves
out, rebuilt the top on them and gave SIGNOFF PASS with 29 checks, with
every own check passing. Lane mutant 27 and quad mutant 26 are proved
equivalent there. The README gives the figures of these runs.
