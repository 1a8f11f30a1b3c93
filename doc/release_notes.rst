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

.. note::

   Sections 4, 5 and 6 stand as of runs 11 and 12. The commit, run record
   and figures of the release run replace them at release.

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

The release run is identified in the following table.

======================  =====================================================================
Field                   Value
======================  =====================================================================
cdr_lane run            run 11, ``runs/11_lane_rerun.rst``, scripts of commit d4be1f2
cdr_quad run            run 12, ``runs/12_top_second_pass.rst``, scripts of commit ef0f9ff,
                        pending rows of commit a37c96a, figures recorded from commit 205e7a9
cdr_lane verdict        SIGNOFF OPEN, 27 checks pass, one pending row
cdr_quad verdict        SIGNOFF OPEN, 20 checks pass, every miss in ``signoff/pending``
Signed off              no
======================  =====================================================================

5. Figures
==========

The measured figures are given in the following table against the
targets of the specification. Every figure is at SS unless the table says
otherwise.

=====================================  ==================================  ==========================================================  =======
Figure                                 Target                              Measured                                                    Run
=====================================  ==================================  ==========================================================  =======
loop latency                           at most 20 lclk cycles              12 on every window                                          11, 12
update interval                        one update per 8 lclk cycles        8                                                           11, 12
setup slack, sign-off                  no negative slack                   cdr_lane +27.0 ps; cdr_quad -178 ps                         11, 12
hold slack, sign-off                   no negative slack                   cdr_lane +11.1 ps; cdr_quad -131 ps                         11, 12
flat timing                            no negative slack                   SS func setup -326 ps, SS shift hold -45 ps, FF func hold   12
                                                                           -7.4 ps, FF shift hold -131.5 ps
insertion, partition from its pin      lclk 250 ps, hclk 320 ps            lclk latest 252.4 ps, hclk latest 385.5 ps                  11
insertion, flat from the top port      350 ps lane clocks and fclk,        partition registers 295.5 to 334.8 ps, SRAMs up to          12
                                       420 ps hclk, 595 ps SRAMs           512.7 ps; top lane registers 403 to 521 ps mean, fclk
                                                                           502.5 ps latest, hclk 466.8 ps
skew                                   80 ps within a level, 100 ps        partition lclk 37.9 ps, hclk 33.3 ps, rclk 45.6 ps; top     11, 12
                                       across levels                       lane registers 86.6 to 164.1 ps, fclk 129.4 ps, across
                                                                           levels 209 to 322 ps
hold-buffer area                       under 8% a level                    cdr_lane 7.01%; cdr_quad 13.07%                             11, 12
SLVT share                             at most 35% of instances            cdr_lane 1.86%, cdr_quad 3.94%, levels combined 2.06%       12
partition utilization                  54%                                 52.98%                                                      11
channels between partitions            at most 12 um                       10.37 um                                                    12
routing layers                         M2-M6 partition, M2-M7 top          as targeted, 0 overflow, 0 router violations                11, 12
static IR drop                         0.6% partition, 2.4% top            0.25%; 2.42% VDD, 2.46% VSS                                 11, 12
scan chains                            at most 400 flops across levels     partition 16 of 228 to 240; top 64 of 253 to 299, all       11, 12
                                                                           shift
four-state reset simulation            no control output unknown           none unknown at either level                                11, 12
coverage, lines and branches           90%                                 cdr_lane 100%, 100%; cdr_quad 99.7%, 99.65%                 11, 12
mutants, all and control               85%, 70%                            cdr_lane 27 of 30, 17 of 20; cdr_quad 28 of 30, 18 of 20    11, 12
cells, cdr_lane                        about 27,000 (estimate)             44,049 synthesized, 49,329 final                            11
cells, cdr_quad own logic              about 14,000 (estimate)             9,562 synthesized                                           12
die, cdr_quad                          --                                  698.98 x 146.34 um                                          12
power (workload, TT)                   --                                  cdr_lane 7.25 mW; cdr_quad 113.9 mW                         11, 12
=====================================  ==================================  ==========================================================  =======

6. Open Items
=============

Every miss of the release run stands in ``signoff/pending`` with its
figure. As of runs 11 and 12 these are:

* ``cdr_lane``: the ``rtl`` check (2 of 3,868 registers), and the insertion
  of ``lclk`` (252.4 ps against 250 ps) and ``hclk`` (385.5 ps against
  320 ps);
* ``cdr_quad`` sign-off: ``slack``, ``electrical``, ``clocks``, ``crossings``,
  ``equiv``, ``rtl``, ``ir``, and ``gatesim`` as a tool row;
* own checks of ``cdr_quad``: flat timing, hold-buffer area (13.07%) and
  flat insertion and skew.

The integration notes, section 9, give the figure of each item. The
testbench drives ``test_mode`` at 0 only, so the divider's test path is not
simulated, and the figures that rest on the kit's SRAM views are
estimates (integration notes, section 7).
