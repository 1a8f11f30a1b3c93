.. ======================================================================
.. integration.rst         placing cdr_quad on the chip
.. ======================================================================

=================================
Quad CDR: Chip Integration Notes
=================================

1. Block
========

``cdr_quad`` is a hard block that holds four lane partitions ``cdr_lane``,
eight SRAMs, the register port and the neighbor's bus. The chip places 128
copies of it. The die measures 698.98 um by 146.34 um (runs 15 to 23). The block
routes its signals on M2 to M7 and its power grid on M1 to M9, with the
supply pins on M9. The partitions inside it use M2 to M6.

The ports, registers and the outcome of every collision are specified in
the interface document. Every measured figure below names the run that
measured it.

2. Clocks
=========

The block takes the clocks listed in the following table. Every clock is
asynchronous to every other, so the chip need not align any two of them.

==========  ============================================  ========  ================================
Port        Source on the chip                            Period    Use
==========  ============================================  ========  ================================
lclk0-3     lane i's ADC clock divider, 53.125 GBd / 48   903 ps    lane i, partition and top
fclk        chip fabric clock                             1,000 ps  neighbor's bus
rclk        register port clock                           10 ns     register port
scan_clk    tester                                        10 ns     every register in shift mode
==========  ============================================  ========  ================================

The half-rate clock ``hclk`` of each lane is made inside its partition by
a clock gate on ``lclk`` that passes every second edge. It reaches no port, and the chip neither drives
nor times it. In shift mode ``hclk`` carries the scan clock undivided.

The block's clock insertion is part of its port timing, because the port
budgets of section 4 count from the mean clock arrival at the block's port
registers. The Liberty views of section 8 carry the block's measured
insertion.

3. Power-on and Resets
======================

Each clock domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block. The minimum lengths are those of
the specification, section 3.1, repeated in the following table.

=============  ===========================================  ==================
Port           Domain                                       Minimum length
=============  ===========================================  ==================
l0_rst_n-3     lane i: its partition and the top's logic    4 lclk cycles
               on lclk<i>
reg_rst_n      register port on rclk                        4 rclk cycles
fab_rst_n      none, the port drives no logic               none
=============  ===========================================  ==================

Every clock must run while its reset is asserted and for 12 cycles after
the release. At power-on the chip must follow this order:

1. Start ``lclk0``-``lclk3``, ``fclk`` and ``rclk``, with every reset asserted
   and ``test_mode`` and ``scan_en`` at 0.
2. Hold ``reg_rst_n`` low for at least 4 ``rclk`` cycles.
3. Release the lane resets, in any order, only after step 2 is complete.
   Until the register port has been reset, its request flip-flops hold
   unknown values, and a running lane would take one for an access.

After power-on each reset can be asserted and released on its own. A lane
reset does not affect the other lanes, the register port or the neighbor's
bus. Its effect on the ports of the other domains is given in the
interface document, section 6.

4. Pins and Port Budgets
========================

The pins stand on the die's edges as listed in the following table. South
and north pins are M5 shapes of 0.024 um by 0.192 um, and west and east
pins are M4 shapes of 0.192 um by 0.024 um.

==============================================  =====  ======  ==========================================
Ports                                           Side   Layer   Position
==============================================  =====  ======  ==========================================
l<i>_slc_dec, l<i>_slc_err, l<i>_slc_vld,       south  M5      above the partition pin that each feeds,
l<i>_afe_pi, l<i>_afe_bl, l<i>_afe_tap                         in position order along lane i
lclk<i>                                         south  M5      at the x of partition i's lclk pin
l<i>_rst_n                                      south  M5      in the gap west of lane i
nb_in                                           west   M4      bit 0 at the south end, spread over the
                                                               edge's height
nb_out                                          east   M4      as nb_in
fclk, fab_rst_n, rclk, reg_rst_n, rp_*,         north  M5      in name order at the middle of the edge,
scan_clk, scan_en, test_mode, scan_in,                         0.432 um apart
scan_out
==============================================  =====  ======  ==========================================

The budgets of the block's ports are listed in the following table. A
budget is the part of the period that the chip may use outside the block,
counted from the mean clock arrival at the block's port registers. Every
input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded by 10 fF, in both modes.

=============================  ==========  ======================  ===================
Ports                          Clock       Functional mode         Shift mode
=============================  ==========  ======================  ===================
l<i>_slc_*                     lclk<i>     input 360 ps            input 4.0 ns
l<i>_afe_*                     lclk<i>     output 450 ps           output 4.0 ns
nb_in                          fclk        input 450 ps            input 4.0 ns
nb_out                         fclk        output 450 ps           output 4.0 ns
rp_req, rp_we, rp_addr,        rclk        input 4.0 ns            input 4.0 ns
rp_wdata
rp_ack, rp_rdata               rclk        output 4.0 ns           output 4.0 ns
scan_in, scan_out              chain       40% of the chain        4.0 ns
                                           clock's period
scan_en                        sclk        held at 0               input 4.0 ns
=============================  ==========  ======================  ===================

Every minimum delay is 0, so the block meets hold with no delay outside
it. In shift mode every port is timed on ``sclk``. ``nb_out`` carries
``nb_in`` exactly two ``fclk`` cycles later. The lane resets and
``reg_rst_n`` are bounded to 900 ps into their synchronizers and have no
hold check.

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, on vertical M9 straps
1.6 um wide that repeat every 20 um for each net. Sign-off feeds the grid
from bumps 40 um apart for each rail, with the ``VSS`` bumps offset from the
``VDD`` bumps by half a pitch in both directions and the first ``VDD`` bump
centred 8 um from the west and south edges. Each bump is given as a 16 um pad on the M9 straps, not as a
point, and feeds every strap of its net under the pad. The feed points are
written by ``make bumps`` (``scripts/bumps.py``) into
``signoff/cdr_quad.bumps.toml``, 72 ``VDD`` and 51 ``VSS`` pads on the die of
run 15. The chip's bump map must give each quad at least this feed.

The static drop limit of 3% a rail is shared as 0.6% in the partition and
2.4% in the top, because the drops of the two levels add. Each SRAM is
counted at 4 mW. Sign-off takes the bumps as ideal sources, so any drop in
the bumps, the package and the chip's distribution comes on top of these
figures. The power and drop figures are given in the following table.

==============================  ==============================  ============
Figure                          Value                           Run
==============================  ==============================  ============
power, cdr_lane (workload, TT)  9.10 mW                         23
power, cdr_quad (sign-off)      116.85 mW, SRAMs at 4 mW each   23
static drop, cdr_lane           0.32% (limit 0.6%)              23
static drop, cdr_quad           1.99% VDD, 1.89% VSS            23
                                (limit 2.4%)
==============================  ==============================  ============

6. Test
=======

The block has 73 scan chains, each on its own ``scan_in`` and ``scan_out``
bit and each of one clock domain, with at most 400 flip-flops counted
across levels. Chains 0 to 63 run through the partitions (chain 16 i + j
through chain j of lane i), chains 64 to 67 hold the top's falling-edge
flip-flops of each lane, chains 68 to 71 the two stages of the neighbor's
bus, and chain 72 the register port. The order inside each chain is given
in the specification, section 6. Every chain ends on a rising-edge
flip-flop, so every ``scan_out`` changes after the rising edge of
``scan_clk``.

The use of ``test_mode`` and ``scan_en`` in the two modes is given in the
following table.

=======  ===========  =============================  ===============================================
Mode     test_mode    scan_en                        Clocks
=======  ===========  =============================  ===============================================
func     0            0                              lclk0-3, fclk and rclk; scan_clk unused
shift    1            1 while the chains shift       scan_clk at 100 MHz reaches every register
=======  ===========  =============================  ===============================================

``test_mode`` switches the clock mux at the root of every functional clock
to ``scan_clk`` and makes each lane's divider pass its clock undivided. It
must change only while every clock is stopped, because the muxes have no
glitch protection. Its paths are not timed in either mode. The
shift sign-off leaves ``scan_en`` free, so paths with ``scan_en`` at 0 are
also timed on ``sclk`` at 100 MHz.

7. SRAMs and Estimated Figures
==============================

The block uses two SRAMs of the kit, listed in the following table. The
kit gives each of them an abstract LEF (pins on M4 at one side edge, M1 to
M4 blocked over the whole macro) and a Liberty view at one typical corner
(0.7 V, 25 C), with no layout, so the GDS holds empty cells in their
place. The kit's simulation view of ``fakeram7_128x64`` is an empty stub, so
the project writes its own model of it (``sim/fakeram7_128x64.v``), and of
``fakeram_256x64`` as well.

==================  =================  ==================  ====================================
Macro               Instances          Size                Use
==================  =================  ==================  ====================================
fakeram7_128x64     u_gain<i>/u_ram    16.72 x 21.60 um    gain table of lane i, on lclk<i>
fakeram_256x64      u_mon<i>/u_ram     16.72 x 42.00 um    monitor capture of lane i, on lclk<i>
==================  =================  ==================  ====================================

Every figure that rests on these views is an estimate:

* SRAM timing, taken from the typical view at every corner with a 10%
  derate, early and late, and with it the setup and hold of every path
  into or out of an SRAM;
* SRAM power, counted at 4 mW a macro;
* the static IR drop of the top, which rests on that power.

These figures must be checked again once the chip's own SRAM views take
the place of the kit's.

8. Hand-off Views
=================

``make views`` builds the hand-off views of each level in
``build/<level>/views``, with ``<level>`` ``cdr_lane`` or ``cdr_quad``, from
the level's final database. ``make signoff`` builds them too. They are
listed in the following table with the rule of ``flow/pnr.mk`` and the
script that build each. The partition's LEF and Liberty views
(``make abstract``) are built before the top's floorplan, since the top is
placed, built and timed on them.

===============================  ================================================  ================================================
File                             Contents                                          Built by
===============================  ================================================  ================================================
<level>.gds                      layout                                            KLayout's ``def2stream.py`` from the final DEF
                                                                                   with the kit's cell layouts (the top also takes
                                                                                   the partition's GDS), copied from
                                                                                   ``build/<level>/6_final.gds``
<level>.lef                      abstract: outline, pins and routing               ``flow/pnr/abstract_lef.tcl``, one OpenROAD
                                 obstructions                                      session on the final database
<level>_SS.lib, _TT.lib,         timing model with each input's derate margin      ``flow/pnr/abstract_lib.tcl``, one OpenROAD
_FF.lib                                                                            session a corner with that corner's libraries
                                                                                   and extraction, from ``build/<level>/abstract.sdc``
<level>.v                        final netlist                                     copied from the final stage's ``6_final.v``
<level>_SS.spef, _TT.spef,       extracted parasitics of each corner               copied from the final stage's extraction
_FF.spef                                                                           (``flow/pnr/final.tcl``)
<level>.sdc, <level>.func.sdc,   constraints of the flow and of each mode, each    ``sed`` from ``constraints/``, with the flow SDC
<level>.shift.sdc                reading on its own                                in place of the line that sources it
<level>_hold_buffers.rpt         hold-buffer area by endpoint class (crossing,     ``scripts/sta/hold_buffers.tcl`` at FF on the
                                 macro pin, scan, port), with its verdict          final database and extraction; the top's with the
                                                                                   partition's FF view
===============================  ================================================  ================================================

The own checks write the same hold-buffer report for each level into
``build/sta/hold_buffers_<level>.rpt`` (``make hold-buffers``), and the
final stage writes ``build/<level>/reports/final_modes.rpt``: the worst
path of each check in each sign-off mode at SS, TT and FF, timed with the
mode's SDC on the final extraction. In run 23 it read the same worst
paths and slacks as sign-off at both levels (``runs/23_release.rst``).

The Liberty views are written with an SDC that has no ``set_driving_cell``,
because a driving cell on a clock port would be counted into every arc and
make hold at the next level look better than it is.

OpenSTA's ``write_timing_model`` leaves out the OCV derates of the SDC. The
next level derates the views' delay arcs as it derates any cell, but it
does not derate their setup and hold values, which would then lack the
variation of the paths behind each input. Each input's setup and hold
values are therefore raised, in the session that writes the view, by the
change of its worst path when the derates are taken off, less the change
at the input itself. At ``slc_vld`` of the partition at SS this is
14.0 ps of setup, the amount by which the flat timing read that input
worse than the view did. The margin comes from each input's worst path
alone. The top's input delays count from the register nearest the mean
arrival of its own registers, which on the views leaves out the
partitions' registers (9.9 ps earlier than flat at ``l3_slc_vld``), so
paths through the partitions are judged by flat timing. The top's own
Liberty views are written the same way and carry the margins of the top's
inputs; the top they describe was built and signed off on the
partition's views with their margins. In run 23 the largest margins were
59.8 ps of setup (``scan_en``) and 22.8 ps of hold (``scan_in[3]``) in the
partition's SS view, and 53.8 ps of setup and 37.1 ps of hold in the
top's. The mode SDCs of the
views hold the level's flow SDC in place of the line that sources it, so
each reads on its own. The flow SDC sources the sign-off command's SDC
procedures (``at_mean_arrival``) from its installation, so the SDCs are
read on a machine with that command.

9. Open Items
=============

Both levels are signed off in release 1.1. In the release run, run 23 at
commit fef921a, ``make signoff RELEASE=1`` built both levels from an
empty build folder and gave SIGNOFF PASS with the release bars at both
levels (28 checks for ``cdr_lane``, 30 for ``cdr_quad``), and every own
check passed. ``signoff/pending`` is empty. The items in the following
table remain open. None of them is a sign-off check.

==========================================  ==========================================  ========
Item                                        State                                       Run
==========================================  ==========================================  ========
lane mutant 3                               a shadow register's gate clock inverted,    23
                                            seen only in test mode, which the
                                            specification leaves open; neither a
                                            test nor a proof
lane mutant 27                              proved equivalent by ``make proofs-long``,  22
                                            outside the test command (228 to 339 s a
                                            proof)
partition views                             input derates carried as margins from each  23
                                            input's worst path (section 8); paths
                                            through the partitions are judged flat
                                            (flat setup +24.8 ps, hold +3.5 ps)
SRAM figures                                estimates on the kit's views (section 7)    --
size                                        partition 48,676 placed cells against       23
                                            about 27,000; top 16,959 against about
                                            14,000; 211,663 in all against about
                                            122,000 (README, Size)
insertion and skew at FF                    the script runs at SS only                  --
==========================================  ==========================================  ========
