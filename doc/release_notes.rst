.. ======================================================================
.. release_notes.rst       contents, figures and open items of each release
.. ======================================================================

=========================
Quad CDR: Release Notes
=========================

1. Release 1.1
==============

1.1 Summary
-----------

Release 1.1 hands ``cdr_quad`` to chip integration, signed off at both
levels: the quad receive clock-data-recovery and baseline tracker of a
106.25 Gb/s PAM4 serdes in ASAP7, built as four placements of the lane
partition ``cdr_lane`` under a top with eight SRAMs, a register port and
the neighbor's bus. The chip places 128 copies. How to place and feed them
is given in the integration notes.

The release is commit fef921a with its release run, run 23
(``runs/23_release.rst``). Both levels give SIGNOFF PASS with the
sign-off command's release bars, every own check passes, and
``signoff/pending`` is empty. The contents are those of release 1.0
(section 2.2), with the final stage's mode report added. Commits after
the release commit add ``make instances``, bring the layout pictures to a
few hundred kilobytes and add the release run's record.

1.2 Changes since Release 1.0
-----------------------------

Release 1.0 was judged on runs 14 and 15, with the top failing ``slack``,
``electrical`` and ``clocks`` and the own checks of flat timing and flat
insertion. The runs since then (``runs/``) changed the flow and its
constraints; the RTL, the testbench and the floorplan outlines are those
of release 1.0.

* Run 16: the top's clock trees are marked dont_touch once built, so
  that timing repair leaves them as built; the bus stages are balanced
  after detailed route; outputs are buffered; an electrical repair runs
  on the extraction.
* Runs 17 to 19: the partition rebuilt from an empty folder to the same
  figures; setup repaired on the top's extraction, hold repaired with SS
  and FF loaded together in the func and then the shift mode; each lane
  bridge's request synchronizer fenced above its partition; ``scan_in``
  false in the functional mode. Run 19 gave the first SIGNOFF PASS of the
  top.
* Run 20: the bus stage groups ordered by name and the fclk mux clone
  renamed, so that the top rebuilds to the same database byte for byte;
  the last ECO pass also sizes cells.
* Run 21: the clone renamed ahead of the clock ECO's first extraction, so
  that one delay cell balances the bus stages.
* Run 22: the partition's timing views carry the derate of each input,
  which OpenSTA's ``write_timing_model`` leaves out; lane mutant 27 and
  quad mutant 26 proved equivalent.
* Run 23, the release run: the final stage times each sign-off mode with
  its own SDC (``final_modes.rpt``), ``make signoff`` runs the
  partition's sign-off beside the top's build and takes ``RELEASE=1``,
  and both levels were built and judged as one command from an empty
  build folder. After the release commit the final stage reads the flow
  SDC after its extraction, so that its summary no longer reads sclk hold
  -49.4 ps at ``rp_wdata[9]`` (commit 2cc824e). The final database and
  DEF stay the same byte for byte (``runs/23_release.rst``, section 5).

1.3 Release Run
---------------

The release run is identified in the following table. It was made by one
command, ``make signoff RELEASE=1 THREADS=6``, in a fresh clone of the
release commit whose build folder was empty, so every stage of both
levels was built in that run.

======================  =====================================================================
Field                   Value
======================  =====================================================================
release commit          fef921a
release run             run 23, ``runs/23_release.rst``
cdr_lane                ``signoff run signoff/cdr_lane.toml --release``: SIGNOFF PASS,
                        28 checks
cdr_quad                ``signoff run signoff/cdr_quad.toml --release``: SIGNOFF PASS,
                        30 checks
own checks              scan shift, four-state reset, flat timing, insertion and skew,
                        hold buffers, SLVT share and floorplan: all pass
Signed off              cdr_lane, cdr_quad and the block
======================  =====================================================================

1.4 Figures
-----------

The measured figures against the targets are those of the README's
table. The main ones are listed in the following table, at SS unless
stated, all from run 23.

=====================================  ==============================  ==============================================
Figure                                 Target                          Measured (run 23)
=====================================  ==============================  ==============================================
loop latency, update interval          at most 20, one per 8 cycles    12, 8
setup, sign-off                        no negative slack               cdr_lane +22.4 ps; cdr_quad +35.1 ps
hold, sign-off                         no negative slack               cdr_lane +14.2 ps; cdr_quad +4.4 ps
flat setup and hold, both levels       no negative slack               +24.8 ps; +3.5 ps
partition insertion from its pin       lclk 250, hclk 320 ps           224.3, 270.4 ps latest
flat insertion, top lane registers     350 ps                          278.7 to 288.5 ps mean, 313.0 ps latest
fclk insertion and skew                350, 80 ps                      307.1 ps latest, 20.8 ps
skew across levels                     100 ps                          41.0 to 58.2 ps
hold-buffer area                       under 8% a level                6.15%, 2.58%
static IR drop                         0.6%, 2.4%                      0.32%; 1.99% VDD, 1.89% VSS
power (workload, TT)                   reported                        9.10 mW a partition; 116.85 mW the block
scan chains                            at most 400 flops               16 and 73 chains, longest 272, all shift
=====================================  ==============================  ==============================================

1.5 Views
---------

``make views`` writes the hand-off views of each level from its final
database into ``build/<level>/views`` (section 2.3 and the integration
notes, section 8). In release 1.1 the partition's Liberty views carry
the derate of each input as a margin on its setup and hold values, since
``write_timing_model`` leaves out ``set_timing_derate`` (run 22). Each
corner's view is written in an OpenROAD session of its own with that
corner's libraries alone, so that the fast view takes the fast delays.
The top is placed, built and signed off on the partition's LEF and
Liberty views of run 23.

1.6 Open Items
--------------

No sign-off check and no own check is open. The items below remain, with
their figure and reason. The integration notes, section 9, list them for
chip integration.

* Lane mutant 3 (a shadow register's gate clock inverted) survives with
  neither a killing test nor a proof. It differs only in test mode, where
  the specification leaves the hclk logic open. No test or draw was
  changed for it, and the mutant check passes at 28 of 30 without it.
* Lane mutant 27 is proved equivalent by ``make proofs-long``, which the
  test command does not run (228 to 339 s a proof, run 22).
* The partition's views carry each input's derate as a margin from its
  worst path alone, and the top's input delays count from its own
  registers on the views (9.9 ps earlier than flat at ``l3_slc_vld``).
  Paths through the partitions are judged by flat timing (setup +24.8 ps,
  hold +3.5 ps).
* The SRAM timing, power and the top's IR drop rest on the kit's
  abstract, typical-only SRAM views and are estimates.
* The partition has 48,676 placed cells against an estimate of about
  27,000, and the block 211,663 cells and eight SRAMs against about
  122,000 (README, Size), at 24 detector positions.
* The flow works round RSZ-0074 (repair_design after repair_timing
  -hold in one session) with a session of its own for the last slew
  repair.
* The insertion and skew script runs at SS only.

2. Release 1.0 (history)
========================

Release 1.0 is kept below as it was issued. Its figures are those of
runs 14 and 15 and are superseded by release 1.1.

2.1 Summary
-----------

Release 1.0 hands ``cdr_quad`` to chip integration: the quad receive
clock-data-recovery and baseline tracker of a 106.25 Gb/s PAM4 serdes in
ASAP7, built as four placements of the lane partition ``cdr_lane`` under a
top with eight SRAMs, a register port and the neighbor's bus. The chip
places 128 copies. How to place and feed them is given in the integration
notes.

2.2 Contents
------------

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
Views                     ``build/<level>/views``                             built by ``make views`` (section 2.3)
========================  ==================================================  =============================================

2.3 Building the Views
----------------------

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

2.4 Release Run
---------------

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

2.5 Figures
-----------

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

2.6 Open Items
--------------

Every miss stood in ``signoff/pending`` with its figure: at the top the
sign-off checks ``slack`` (east bus leg to ``nb_out``, ``nb_in`` hold at
the west stage, shift hold into ``u_bridge3``), ``electrical`` (17 slew
pins, 92 unbuffered AFE output ports) and ``clocks`` (port skew of lclk0,
lclk2 and fclk, one clock slew), and the own checks of flat timing and
flat insertion and skew. The integration notes of release 1.0, section 9, gave
each item with its figure. The figures that rest on the kit's SRAM views are
estimates (integration notes, section 7). The partition's hclk timing
views take the hclk registers on lclk, because the timing model writer
gave no arcs behind the divider's gate.

2.7 After Release 1.0
---------------------

The top was rebuilt after the release in run 16 (``runs/16_top_closure.rst``)
on the same partition views, with its clock trees kept from timing
repair, the bus stages balanced after detailed route, buffered outputs
and an electrical repair on the extraction. ``electrical`` now passes,
``nb_in`` hold, fclk insertion (350.0 ps) and skew (44.9 ps) and the top
hold-buffer area (0.70%) are met; the east bus leg (-72.3 ps), shift hold
from ``scan_en`` at FF (-63.7 ps) and lane 3's top tree (124.7 ps of skew)
remain open. The README gives the current figures; sections 2.4 to 2.6 above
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
