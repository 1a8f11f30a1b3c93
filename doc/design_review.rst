.. ======================================================================
.. design_review.rst       findings against the plan and their cover
.. ======================================================================

====================
Design Review Record
====================

1. Findings
===========

The plan was reviewed before design work against the requirements alone.
Each review worked concrete cases through the plan and reported only faults
that it could show with a failing case. The findings and their fixes are
listed in the following table. Severity is S (serious) or M (minor). The last
column names the test or run that covers the finding and its state at the
release run of release 1.1, run 23 (``runs/23_release.rst``), in which
both levels gave SIGNOFF PASS and every own check and every bench run
named passed. The state of sections 1 and 3 after the earlier runs is kept
in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 32

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1
     - The divider flop cleared synchronously stops ``hclk`` during the lane
       reset, so the ``hclk`` flops never take a reset value and
       ``afe_pi`` goes unknown at the first update.
     - S
     - Divider cleared asynchronously and released first. The ``hclk`` logic
       has its own ``reset_sync``, released on the third ``hclk`` edge, and
       the window counter is released from it. Clock-gate enables forced on
       in reset (specification 3.3).
     - Bench run ``test=resets`` (every lane reset in mid-traffic, at the
       minimum length, from a random start); four-state reset simulation of
       both final netlists with the power-on order of specification 3.1.
       Met: no control output unknown at either level (run 23).
   * - 2
     - Insertion delay not split between levels: a partition built to
       350 ps behind the top's clock mux lands at 410 to 470 ps flat.
     - S
     - 100 ps from the top port to the partition pin, 250 ps (``lclk``) and
       320 ps (``hclk``) in the partition. The top's lane registers are built
       to the partition's flat mean.
     - Insertion and skew script. Met (run 23): in the partition from its
       pin, lclk 211.2 ps mean, 224.3 ps latest, and hclk 254.2 ps mean,
       270.4 ps latest; flat, the partition pins arrive 83.6 to 85.0 ps
       after the top port, the top's lane registers stand at 278.7 to
       288.5 ps mean beside their partitions' 275.7 to 277.0 ps, and
       skew across levels is 41.0 to 58.2 ps against 100 ps. Runs 11 and
       12 had missed (hclk 366.1 ps; top lane registers 403 to 521 ps).
   * - 3
     - The partition outline sized at synthesis routes at 63 to 72%
       utilization.
     - S
     - Core = (synthesized area + 0.073 um2 a flop) x 1.15 / 0.54.
     - Floorplan check of the placed partition in CI. Met: 52.13%
       utilization in the final partition (run 23).
   * - 4
     - A shared 40 um bump array given to sign-off as points cannot meet a
       3% drop.
     - S
     - Bumps at most 40 um apart for each rail, given as pad footprints on
       the M9 straps; M5 straps over the SRAM pins; 0.6% in the partition
       and 2.4% in the top.
     - Sign-off ``ir``, with the top fed at its bumps given as pad
       footprints (``signoff/cdr_quad.bumps.toml``). Met (run 23): the
       partition drops 0.32% against 0.6%, the top 1.99% (VDD) and 1.89%
       (VSS) against 2.4%, with M5 straps at 2.7 um over the SRAM pins.
       Run 12 had missed at 2.42% and 2.46% (38.7% in run 10). The top's
       figure rests on the kit's SRAM views and is an estimate.
   * - 5
     - The flow repairs against one SDC, so with ``scan_en`` held no shift
       path gets hold repair.
     - S
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, with each
       functional clock and ``sclk`` exclusive behind their clock mux.
     - Flow SDC from the first run; sign-off hold in ``shift`` at SS, TT
       and FF at both levels, and flat timing in shift. Met (run 23): the
       top's worst shift hold is +4.4 ps at SS (``rp_wdata[9]``) and
       +7.7 ps at FF, the partition's +14.2 ps at FF, and flat hold
       +3.5 ps at FF. Run 12 had missed by -131 ps from the register port
       into lane 3.
   * - 6
     - The innovation variance has no floor, so after reset or idle windows
       the normalized gain overflows and the first window wraps ``afe_pi``.
     - S
     - Variance resets to ``VINIT``, the reciprocal input is clamped at
       ``VFLOOR``, and every step saturates at 14 bits.
     - Bench run ``test=floor`` against the scoreboard; model vectors.
   * - 7
     - The ``fclk`` tree adds 373 to 416 ps at SS against 350 ps.
     - M
     - Low-Vt ``BUFx12f`` on M6 and M7 with clock wire RC of those layers.
     - Insertion script, flat at SS. Met (run 23), with the bus stages
       moved into the band (row 15): fclk 293.6 ps mean, 307.1 ps latest
       and 20.8 ps of skew against 350 ps and 80 ps. The low-Vt BUFx12f
       trunk on M6 and M7 was not built; row 15's move made it needless.
       Run 12 had missed at 502.5 ps latest and 129.4 ps of skew.
   * - 8
     - Over the SRAMs only M6 is free, and the bus and register wires fill
       71% of its tracks.
     - M
     - Band raised to about 56 um with an M4 corridor of about 14 um above
       the monitor SRAMs, and no M6 straps where the bus runs.
     - Top global route: 0 overflow and no congested tile (run 12, and
       run 23 with 0 overflow and 0 router violations). The M6 power
       straps cross the SRAM row, and only the corridor is kept free of
       them, since without them the SRAMs dropped 38.7% (run 10).
   * - 9
     - A reacquire late in a window misses the read already issued, so the
       next update runs on a tracking gain.
     - M
     - The reacquire issues the entry-0 read at once, and the window from
       which step 0 applies is specified (specification 4.7).
     - Bench run ``test=collide``, a reacquire in each cycle of a window.
   * - 10
     - A coefficient load over several register writes can mix segments.
     - M
     - Shadow registers committed together at a snapshot edge.
     - Bench run ``test=collide``, coefficient load under traffic.

2. Second Review
================

A second reading of the plan against the requirements gave the cases in the
following table. Nothing was run for them before the fixes were made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 32

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 11
     - The shift sign-off SDC holds ``scan_en`` at 1, so an ``ICGx1`` passes
       no edge in OpenSTA and two scan flops behind one gate have no shift
       hold check at sign-off.
     - S
     - The sign-off ``shift`` SDC holds only ``test_mode`` by case analysis
       and leaves ``scan_en`` free.
     - ``constraints/*.shift.sdc``; the flat timing script fails if a scan
       flop has no ``sclk``, and each of the 17,897 scan flops had it
       (run 10).
   * - 12
     - An asynchronous reset assertion reaches the SRAM address and enable
       flops at different times around a clock edge and writes a stray
       entry.
     - S
     - A third synchronizer stage with no asynchronous clear drives every
       synchronous reset, so assertion is also timed (specification 3.2).
     - Sign-off timing of the reset paths; bench run ``test=resets``.
   * - 13
     - A lane reset clears the read data that the register port is about to
       capture, and ``reg_rst_n`` clears address and data that the lane
       still uses.
     - S
     - The handshake's address, write-data and read-data registers have no
       reset and load only for a new request or response.
     - Bench run ``test=resets``, a reset in each cycle of a transfer.
   * - 14
     - The neighbor's bus loses the first two words after ``fab_rst_n``.
     - S
     - No reset on the 1,088 data flops of the bus (specification 3.4).
     - Bench run ``test=resets``, words across ``fab_rst_n``.

3. Revision after the First Full Pass
=====================================

The first full pass of both levels to GDS showed four parts of the plan
that missed their targets for reasons of structure, not of tuning. Each
part was changed in the plan and the specification as listed in the
following table, with the figures that showed the fault. A state of open
means that no run has covered the row yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 32

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 15
     - With the bus stages at the die's edges, the 680 um crossing takes
       about 870 ps of repeaters at SS against about 850 ps (setup
       -178 ps), the ``fclk`` tree spans the die (502.5 ps latest, 129.4 ps
       of skew), and hold cells on ``nb_in`` are a large part of the port
       class, 5.14% of the top's 13.07% of hold buffers (run 12).
     - S
     - The two stages are fenced groups in the band at about one third and
       two thirds of the die width (0.315 and 0.720). The legs are 220,
       283 and 196 um, about 280, 360 and 250 ps at SS against 485 ps,
       835 ps and 420 ps, and the ``fclk`` tree
       reaches only the two groups (specification 7.2 and 8).
     - Sign-off setup at SS on the three legs and hold at FF on ``nb_in``;
       insertion and skew script for ``fclk``; hold-buffer script, port
       class. Met (run 23): the east leg's output setup +36.2 ps at SS
       and the worst func setup +35.1 ps; ``nb_in`` hold met at every
       corner; fclk 307.1 ps latest and 20.8 ps of skew; top hold buffers
       2.58%, port class 0.18%. Run 15 had missed on the east leg
       (-65.5 ps), ``nb_in`` hold and fclk.
   * - 16
     - The divider flop, its select inverter and the AO22 take about
       125 ps before the ``hclk`` tree, so the partition's ``hclk`` stands at
       385.5 ps latest against 320 ps after three builds (runs 06, 07, 09,
       and 11). ``hclk`` also stops during the lane reset, so the ``hclk``
       reset synchronizer is unclocked while its clear is asserted.
     - S
     - ``hclk`` is divided by a clock gate on ``lclk`` that passes every
       second edge, with its enable forced on by ``test_mode`` and during
       the lane reset. The gate adds about 40 ps at SS before the ``hclk``
       tree (specification 2 and 3).
     - Insertion and skew script on the partition: ``hclk`` 254.2 ps
       mean, 270.4 ps latest against 320 ps (met, runs 14 and 23).
       Four-state reset simulation of the partition's final netlist passed
       (runs 14 and 23). Bench runs
       ``test=resets``, ``test=minreset`` and ``test=testmode``, the last
       checking window 0 at k0+6 with ``hclk`` equal to ``lclk``.
   * - 17
     - Padded on the tree builder's estimate, the top's lane registers
       come out 70 to 190 ps later once extracted, at 403 to 521 ps mean
       against the partitions' 296 to 334 ps, so skew across levels
       reaches 322 ps and shift hold at FF misses by 131.5 ps from the
       register port into lane 3 (run 12).
     - S
     - The top's lane trees are built without padding and brought to the
       partitions' flat mean by a clock ECO on the routed design (row R2,
       specification 8).
     - Insertion and skew script, flat, on the final extraction; flat
       timing script. Met (run 23): top lane means 278.7 to 288.5 ps
       beside their partitions' 275.7 to 277.0 ps, top lane skew 33.7 to
       47.8 ps, across levels 41.0 to 58.2 ps; flat setup +24.8 ps and
       hold +3.5 ps. Run 15 had left lane 2 spread over 194.5 ps.
   * - 18
     - Chains mix lane, ``fclk`` and ``rclk`` flops and are headed by the
       top's falling-edge flops. 20 chains end on ``fclk`` or ``rclk`` flops
       whose ``scan_out`` is timed on the lane clock (``crossings``), 40
       partition scan inputs are fed from the top's chain heads instead of
       their ports as in the RTL (``equiv``, ``rtl``), and scan is the
       largest hold-buffer class at 5.93% (run 12).
     - S
     - One clock domain per chain. Each partition chain starts at its own
       top port and ends on the top's rising-edge flops of its lane clock.
       The top's falling-edge lane flops, the ``fclk`` flops and the ``rclk``
       flops form chains 64 to 72 of their own, so ``scan_in`` and
       ``scan_out`` are 73 bits wide (specification 6).
     - Sign-off ``crossings``, ``equiv`` and ``rtl`` at the top; scan shift
       simulation through every chain; floorplan check (chains at most
       400); hold-buffer script, scan class. Met (runs 15 and 23):
       ``crossings``, ``equiv`` and ``rtl`` pass, the 16 partition and 73
       top chains shift, longest 272 flops; scan hold buffers 0.62% of the
       top's cell area.

4. Review of the Revision
=========================

The revision was reviewed once by reading, against the requirements and
the first pass's figures, with concrete cases for ordinary operation, for
limits and mode changes, and for the budgets. It found the two serious
faults in the following table, which were fixed in the plan before the
revision was built. The budgets of the bus legs, the ``nb_in`` hold at FF,
the ``fclk`` tree, the SRAM register hold, the reset phase of ``hclk`` and
the chain lengths were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 32

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - In shift mode the divider's gate passes no clock. Its test enable is
       on ``scan_en`` and its enable is forced on by ``test_mode``, which is
       1 by case analysis, and OpenSTA passes no edge through an ``ICGx1``
       whose input is held at that constant. Every ``hclk`` register of
       ``innov_var``, ``recip_pq`` and ``kalman_update`` is then unclocked in
       shift sign-off, so no shift hold into, out of or within ``hclk`` is
       checked, and the flow SDC, with both ports free, does not show it.
     - S
     - The divider's gate has its test enable tied low. The shift timing
       report must show every ``hclk`` register clocked by ``sclk``, and
       where it does not, the shift SDC defines ``sclk`` at the gate output
       as a generated clock divided by one. The same report covers every
       other clock gate (specification 6). As built, ``test_mode`` sets
       the enable flop asynchronously instead of holding the enable, so no
       input of the gate is constant in shift and ``sclk`` passes it with
       its real latency; no generated clock is needed.
     - The flat timing script's check that fails when any register has no
       clock in either mode, seen to fail on its bad case ``gate_bad``
       (enable held by ``test_mode``) in ``make flat-timing-bad``; on the
       partition's tree netlist all 3,874 register and gate clock pins had
       both edges in both modes. Sign-off hold in ``shift`` at FF passed
       on the partition (run 14), and at both levels in run 23.
   * - R2
     - The clock ECO still balances on an estimate if it runs after global
       route. With the partitions at 296 to 334 ps, every top lane
       register must land between 234 and 396 ps, and the top's own spread
       of up to 80 ps leaves about 41 ps each way for the error of the
       estimate, which was 70 to 190 ps, and uneven, in the first pass.
     - S
     - The clock ECO runs after detailed route on extracted parasitics,
       ECO routing reroutes the changed clock nets, and the design is
       extracted again. The ECO runs once more if any top lane register
       lies outside 234 to 396 ps. Hold repair follows it (specification 8).
     - Insertion and skew script on the final extraction of the top,
       within and across levels, at SS, and the clock ECO's own report.
       Met (run 23): after two rounds every top lane register lies in its
       window (``CLOCK ECO PASS``, 0 outside). Run 15 had left 8 registers
       of lane 2 outside. The script was not run at FF.
