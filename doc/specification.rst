.. ======================================================================
.. specification.rst       quad CDR and baseline tracker specification
.. ======================================================================

==============================================
Quad CDR and Baseline Tracker: Specification
==============================================

1. Design
=========

The block recovers the sampling phase and tracks the baseline and the DFE
tap 1 of four receive lanes of a 106.25 Gb/s PAM4 long-reach serdes. Each
lane delivers 48 PAM4 decisions and 48 slicer errors on every cycle of its
1.107 GHz lane clock. From the first 24 of them the lane forms a
Mueller-Muller timing error and baseline and tap-1 error correlations, sums
them over an update window of 8 lane-clock cycles (384 symbols, of which 192
enter the detectors), and runs a
four-state Kalman update that drives the phase-interpolator code and the
baseline and tap trims.

The block is built in ASAP7 as two levels. The lane partition ``cdr_lane`` is
hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top
``cdr_quad`` holds the four partitions, a monitor SRAM and a gain-table SRAM
for each lane, the register port, and the pipeline of the neighbor's bus.

The sizes planned for the two levels are given in the following table.

============  ======================  ==========================================
Level         Instances (estimate)    Macros
============  ======================  ==========================================
cdr_lane      27,000                  none
cdr_quad      14,000 of own logic     4 x fakeram_256x64, 4 x fakeram7_128x64,
                                      4 x cdr_lane
============  ======================  ==========================================

The ports, registers and the outcome of every collision are specified in the
interface document. This document specifies the data path, its arithmetic
and timing, the clocks and resets, the floorplan and the test structures.

2. Clocks
=========

The clocks are listed in the following table. The half-rate clock of a lane
is named ``hclk`` because ``lclk2`` is the top's clock port of lane 2.

==========  ==========================================  ========  ==========  =============================
Clock       Source                                      Period    Setup unc.  Relation
==========  ==========================================  ========  ==========  =============================
lclk0-3     top ports, south edge                       903 ps    27.1 ps     asynchronous to all others
lclk        partition port, south edge                  903 ps    27.1 ps     the lane's clock in cdr_lane
hclk        lclk gated to every second edge             1,806 ps  54.2 ps     synchronous to lclk
fclk        top port, north edge                        1,000 ps  30 ps       asynchronous
rclk        top port, north edge                        10 ns     300 ps      asynchronous
sclk        scan_clk at the top, lclk at the partition  10 ns     300 ps      shift mode only
==========  ==========================================  ========  ==========  =============================

Hold uncertainty is 8 ps on every clock. Timing uses 5% OCV derates, early
and late, on cells and nets, and 10% on the SRAMs, which have a typical view
only.

``hclk`` is the output of a clock gate on ``lclk`` in the divider wrapper
``clock_div2`` (``u_hclk_div/u_gate``, an ``ICGx4_ASAP7_75t_R``). Its enable
comes from a flip-flop on ``lclk`` that toggles on every edge, so the gate
passes every second rising edge of ``lclk``. The rising edges of ``hclk``
coincide with those edges, and ``hclk`` is high for the first half of the
``lclk`` cycle that it passes (edges 1, 2 and 5 of ``lclk``). Paths between
``lclk`` and ``hclk`` are timed in both directions.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``shift``, ``test_mode`` is 1 and one clock, ``sclk``, reaches every
register: it enters at ``scan_clk`` and passes the clock mux (wrapper
``clock_mux``) at the root of each of ``lclk0``-``lclk3``, ``fclk`` and
``rclk``. Inside the partition, ``test_mode`` sets the divider's enable
flip-flop asynchronously, which then holds the gate open, so ``hclk``
equals ``lclk`` while ``test_mode`` is 1. The gate's test enable is tied
low. ``test_mode`` does not reach the gate's enable directly, because
OpenSTA passes no rising edge through an ICG whose enable is held at 1, and
the ``hclk`` registers would then have no ``sclk`` in shift timing.

3. Resets
=========

3.1 Reset ports
---------------

Each clock domain has its own active-low reset port, listed in the following
table.

=============  ===========================================  ====================
Port           Domain                                       Minimum length
=============  ===========================================  ====================
l0_rst_n-3     lane i: partition lclk and hclk logic, and   4 lclk cycles
               the top's logic on lclk i
fab_rst_n      fclk                                         none (see 3.4)
reg_rst_n      rclk                                         4 rclk cycles
rst_n          partition port, driven by l<i>_rst_n         4 lclk cycles
=============  ===========================================  ====================

Every clock must run while its reset is asserted and for 12 cycles after
its release. A reset can be asserted at any time and is released
synchronously inside the block.

At power-on, no lane reset may be released before ``reg_rst_n`` has been
asserted for 4 ``rclk`` cycles. Until the register port's own reset has
taken effect, its request flip-flops hold unknown values, and a lane that
is already running would take one for a register access. Once the register
port has been reset, each reset can be asserted and released on its own.

3.2 Synchronizers
-----------------

A reset port enters a reset synchronizer (wrapper ``reset_sync``) of three
flip-flops. The first two are cleared asynchronously by the port and form
the usual release synchronizer. The third has no asynchronous clear. It
drives every synchronous reset of its domain, so that both assertion and
release of the domain's reset happen on a clock edge and are timed. An
asynchronous assertion that arrived at all flip-flops of a domain at
different times could leave an SRAM's address and write enable from
different requests.

The synchronizer flip-flops are not scan flip-flops. Every other flip-flop
that has a reset resets synchronously from its domain's third stage, because
ASAP7 scan flip-flops have no asynchronous reset. Clock-gate enables are
forced on while their domain is in reset, so that reset values are loaded.

3.3 Lane reset
--------------

The divider's gate is held open while the lane's ``lclk`` logic is in
reset, so ``hclk`` runs with ``lclk`` from the first ``lclk`` edge after
``rst_n`` falls. The enable flip-flop is reset synchronously by the third
stage of the ``lclk`` synchronizer and set asynchronously by ``test_mode``.
Like the synchronizer flip-flops, it is not a scan flip-flop, because ASAP7
scan flip-flops have no asynchronous set. The ``hclk`` logic has
its own ``reset_sync``, cleared by the second stage of the ``lclk``
synchronizer and clocked by ``hclk``. Its third stage therefore asserts the
``hclk`` logic's synchronous reset on an ``hclk`` edge early in the lane
reset, and releases it on the third ``hclk`` edge after the ``lclk``
synchronizer's second stage releases.

While the gate is held open, the ``hclk`` logic is clocked at the ``lclk``
period, for which its paths are not timed. The first edge one ``lclk``
cycle after the ``hclk`` reset asserts can therefore load wrong values. The
following edges load the reset values, because the reset is then steady,
and a lane reset of the minimum length leaves at least four of them.

Let k0 be the first ``lclk`` rising edge after ``rst_n`` rises. The release
sequence is shown in the following table.

==========  =========  ======================================================
lclk edge   hclk edge  Event
==========  =========  ======================================================
k0          yes        ``lclk`` synchronizer stage 1 released
k0+1        yes        stage 2 released; ``hclk`` synchronizer clear released
k0+2        yes        stage 3 released, which ends the gate's forced
                       opening; enable flip-flop reset for the last time;
                       ``hclk`` synchronizer stage 1 released
k0+3        no         first edge at which ``lclk`` logic runs
k0+4        yes        ``hclk`` synchronizer stage 2 released
k0+6        yes        ``hclk`` synchronizer stage 3 released
k0+8        yes        first edge at which ``hclk`` logic runs; phase 0 of
                       window 0
==========  =========  ======================================================

From k0+2 on, the gate passes the edges k0+2n only. The window phase counter
of ``window_acc`` is released from the ``hclk`` synchronizer's third stage,
so that every window starts on an ``hclk`` edge. Slicer words captured
before edge k0+8 belong to no window and enter no sum, but the last valid one
gives the previous symbol of window 0's first valid word.

The partition's ``cfg_`` port gives no acknowledge while the ``lclk`` logic is
in reset. The ``afe_`` ports hold 0 until the first update after reset loads
them.

3.4 Reset of the neighbor's bus
-------------------------------

The neighbor's bus has no control state. Its 1,088 data flip-flops have no
reset, so the bus keeps its fixed latency of two ``fclk`` cycles through
``fab_rst_n`` and after it, and no word is lost at its release. ``fab_rst_n``
is therefore not connected to any logic. It is kept as a port so that the
chip's reset plan is the same for every quad.

3.5 Effect of a reset on other domains
--------------------------------------

The effect of each reset on the ports of the other domains is specified in
the interface document, section 6.

4. Lane Data Path
=================

4.1 Slicer word
---------------

A slicer word holds ``N`` = ``DET_POSITIONS`` detector positions, with
N = 24 in this design (24 to 48 are accepted). Position k = 0 is the earliest
symbol of the word. Each of the 48 positions of the port carries a decision
and an error:

* ``slc_dec[2k+1:2k]``: PAM4 decision code c, taken as the level
  D = 2c - 3 (code 0 = -3, 1 = -1, 2 = +1, 3 = +3)
* ``slc_err[6k+5:6k]``: slicer error e, two's complement, -32 to +31
* ``slc_vld``: the word is valid

The port register ``slicer_in`` loads a word only when ``slc_vld`` is 1 and
otherwise holds the last valid word. Only valid words contribute to the
window sums. Positions 0 to N-1 enter the sums, and positions N to 46 are
not used. The previous symbol of position 0 is position 47 of the previous
valid word for every N, so position 47 is registered although it enters no
sum when N is below 48. The first valid word after a lane reset takes code 0
with error 0 as its previous symbol.

4.2 Detectors
-------------

For each valid word the three detectors form the sums below, over
k = 0 to N-1, with (D(-1), e(-1)) the previous symbol:

* tap-1 product: a(k) = e(k) * D(k-1)
* Mueller-Muller term: t(k) = e(k) * D(k-1) - e(k-1) * D(k)
* TED sum: T = sum of t(k), signed, 15 bits
* tap-1 sum: A = sum of a(k), signed, 14 bits
* baseline sum: B = sum of e(k), signed, 12 bits

``ted_mm`` forms the products a(k) and e(k-1) D(k) and sums the second of
them, ``corr_tap1`` sums the products a(k) that ``ted_mm`` shares with it,
and ``corr_baseline`` sums the errors. T is therefore formed as A plus the
lag sum, in ``window_acc``, so the products a(k) are added only once. The
sums are exact. The three trees take three ``lclk`` cycles after the port
register. The valid bits of their first and second stages are registered
once, in ``ted_mm``, and shared by the three trees. A copy in each tree
would hold the same value as these registers, and synthesis that merges
equal registers would leave a netlist whose registers no longer match the
RTL one for one.

4.3 Windows
-----------

A window is 8 consecutive ``lclk`` capture edges, window phases 0 to 7.
Window 0 starts at edge k0+8 (section 3.3). ``window_acc`` sums the per-word
sums over the words captured in the window's 8 edges:

* Zp = sum of T, 18 bits signed
* Zb = sum of B, 15 bits signed
* Zt = sum of A, 17 bits signed

The detector and window sums are exact for every N from 24 to 48. Their
bounds are given in section 5.

4.4 Innovation variance
-----------------------

``innov_var`` keeps a variance estimate V for each channel c of p (Zp), b
(Zb) and t (Zt). V is 23 bits unsigned. With q = floor(Z * Z / 1024) and
``>>>`` an arithmetic shift right (rounding toward minus infinity)::

    V(0) = VINIT_c
    V(w) = V(w-1) + ((q(w-1) - V(w-1)) >>> alpha)      w >= 1

where ``alpha`` is the ``CTRL.VAR_SHIFT`` value (0 to 7) that applies to
window w (section 4.6) and the difference is taken in 25 bits. q fits in 23
bits for N up to 48, where \|Zp\| <= 72,576. A reacquire (section 4.7)
replaces V(w-1) of the window at which it applies by ``VINIT_c``.

4.5 Reciprocal
--------------

``recip_pq`` evaluates y / 2^p = 2^15 / X for each channel, with
X = max(V, VFLOOR_c, 1), by a loadable piecewise-quadratic approximation of
1/m over 16 segments of the mantissa m in [1, 2) ("Optimizing Hardware
Function Evaluation", section 1.3)::

    p    = floor(log2 X)                       0 to 22
    F    = (X << (22 - p)) mod 2^22            fraction of the mantissa
    seg  = F[21:18]                            segment, 0 to 15
    t    = F[17:6]                             12 bits, in the segment
    tsq  = floor(t * t / 4096)                 12 bits
    y    = c0[seg] + ((c1[seg] * t) >>> 12) + floor(c2[seg] * tsq / 4096)

and y is saturated to 0 to 65,535. The coefficients are c0 (16 bits
unsigned), c1 (12 bits signed) and c2 (8 bits unsigned), with y close to
2^15 / m. Their reset values are the least-squares fit of each segment
generated by ``model/recip_coef.py``. They are loaded through the lane
registers into shadow registers, and copied to the active set, all
together, at the gain snapshot edge that follows a write of
``CTRL.COEF_COMMIT``.

4.6 Gains and state update
--------------------------

The gain word G of the gain table holds four unsigned 16-bit gains:
``g_phase`` [15:0], ``g_freq`` [31:16], ``g_base`` [47:32] and
``g_tap`` [63:48]. The normalized gain of each state is::

    k = floor(g * y_c / 65536)                 16 bits unsigned

with channel c = p for ``g_phase`` and ``g_freq``, b for ``g_base``, t for
``g_tap``. The gain of window w, K(w), uses the gain word, the coefficients
and the variance V(w-1) as they stand at the gain snapshot edge of window w
(phase 4 of window w), that is the variance known at the start of window w.
After a lane reset, V(-1) is VINIT_c as it stands at the gain snapshot edge
of window 0. The reciprocal and the normalization therefore run while
window w is still being summed, and stay out of the loop.

The update of window w, with sat14 a saturation to -8,192 to +8,191::

    dp = sat14((k_phase * Zp) >>> (p_p + 2))
    df = sat14((k_freq  * Zp) >>> (p_p + 2))
    db = sat14((k_base  * Zb) >>> (p_b + 2))
    dh = sat14((k_tap   * Zt) >>> (p_t + 2))

    phase' = (phase + dp + (freq >>> 4)) mod 2^20      20 bits unsigned
    freq'  = sat20(freq + df)                          20 bits signed
    base'  = sat16(base - db)                          16 bits signed
    tap'   = sat16(tap - dh)                           16 bits signed

where the right-hand sides use the states before the update. The step dp is
bounded by sat14, so the first window after a reset or after a run of
error-free windows moves the interpolator by at most 2 codes plus the
frequency term. With ``CTRL.HOLD`` at 1 the states keep their values, while
the variance and the schedule go on. The states reset to 0.

The phase interpolator turns through 256 codes per unit interval, so the
phase state wraps modulo 2^20. The frequency, baseline and tap states
saturate.

The settings ``HOLD``, ``VAR_SHIFT``, ``VFLOOR_c``, ``MON_CTRL`` and the
active coefficients are taken at the gain snapshot edge of window w and
apply to everything computed for window w: K(w), the update of window w,
V(w), the variance formed from q(w-1) after that edge, and the monitor word
of window w (section 4.9). A write accepted at phase 0 to 3 of window n
therefore applies from window n, and one accepted at phase 4 to 7 from
window n+1. ``HOLD`` also stops the frequency term of the phase update.

4.7 Gain schedule
-----------------

``gain_sched`` reads the gain table through the top's gain SRAM. The entry
of window w is read at phase 0 of window w (``gt_ce`` and ``gt_addr`` leave
the partition's port register on that edge), the read data enters the
partition's ``gt_rdata`` port register at phase 2, and the gain snapshot
takes it at phase 4. The entry read for window 0 is 0, and the entry of each
following window is min(previous + 1, ``SCHED_END``), so the schedule
advances once per update up to its programmed end. Each read uses
``SCHED_END`` as it stands before the edge that issues it.

A write of 1 to ``CTRL.REACQ`` restarts the schedule. Let the write be
accepted by ``lane_regs`` at window phase q of window n. The entry-0 read is
issued at once, on the next edge. The partition reads the gain SRAM at no
other time. Step 0 applies from the first window whose gain snapshot edge
comes at least four ``lclk`` edges after the accepting edge: window n for
q = 0, window n+1 for q = 1 to 7. The steps of the following windows are 1,
2 and so on, up to ``SCHED_END``. The variance of every channel restarts from
``VINIT_c`` at that same snapshot (section 4.4). The states are not changed.

4.8 Code mapping and loop latency
---------------------------------

The outputs are ``afe_pi`` = phase[19:12], ``afe_bl`` = base[15:8] and
``afe_tap`` = tap[15:8], the last two in two's complement. They change once
a window, at a fixed edge.

The loop latency is counted in ``lclk`` cycles from the edge C that captures
the last slicer word of window w in the port register, counted as cycle 1,
to the edge that loads the update of window w into the ``afe_`` port
registers. Its budget is shown in the following table.

=======================================================  ==========  ===========
Step                                                     Cycles      Edge
=======================================================  ==========  ===========
slicer port register                                     1           C
products and compressor trees                            3           C+3
window accumulation                                      1           C+4
transfer to hclk (window end on an hclk edge)            1           C+5
gain multiply (one hclk cycle)                           2           C+7
state add and code mapping (one hclk cycle)              2           C+9
transfer to lclk and the afe\_ port register             2           C+11
Total (bound 20)                                         12
=======================================================  ==========  ===========

Edge C is phase 7 of window w. C+5 is phase 4 of window w+1, an ``hclk``
edge, and the ``afe_`` registers load at phase 2 of window w+2. The state
updates once per window of 8 ``lclk`` cycles. The testbench measures both
figures on every window.

4.9 Monitor
-----------

``mon_tap`` sends one 64-bit word on ``mon_data`` with ``mon_vld`` high for
one cycle in each selected window. ``MON_CTRL.SRC`` selects the word and
``MON_CTRL.DECIM`` selects every 2^DECIM-th window, counted from window 0.
The words are given in the interface document, section 4.3.

5. Word Widths and Error Budget
===============================

The widths of every stage are set by the error budget in the following
table. The method is that of "Automatic bit-width minimization framework
based on information theoretic degradation measures": a stage is kept exact
wherever the exact width costs less than a rounding stage, and elsewhere the
rounding noise of a stage is held below the quantization noise of the
signal that enters it. The detector and window sums keep the widths needed
at N = 48, so they hold for every accepted N. Their bounds are given for
N = 24.

=================  ==========  ======================================================
Quantity           Width       Reason
=================  ==========  ======================================================
D(k), e(k)         3, 6        port format
a(k)               8 signed    \|e D\| <= 96, exact
t(k)               9 signed    \|t\| <= 192, exact
T                  15 signed   \|T\| <= 4,536, exact up to 48 positions
A                  14 signed   \|A\| <= 24 x 96 = 2,304, exact up to 48 positions
B                  12 signed   \|B\| <= 24 x 32 = 768, exact up to 48 positions
Zp                 18 signed   \|Zp\| <= 8 x 4,536 = 36,288, exact up to 48 positions
Zt                 17 signed   \|Zt\| <= 8 x 2,304 = 18,432, exact up to 48 positions
Zb                 15 signed   \|Zb\| <= 8 x 768 = 6,144, exact up to 48 positions
q                  23          Z^2 / 1024: the dropped bits lie 17 bits below
                               the lock-time variance of about 35,000
V                  23          holds q; alpha up to 7 adds no width
t, tsq             12, 12      quadratic error 2^-16 of y
c0, c1, c2         16, 12, 8   1/m to 15 bits over 16 segments
y                  16          about 15 correct bits of 2^15 / m
k                  16          gain word width
dp .. dh           14 signed   step bound of 2 interpolator codes
phase, freq        20, 20      4,096 counts an interpolator code
base, tap          16, 16      8-bit trims with 8 bits of fraction
=================  ==========  ======================================================

A single term t(k) reaches 192, for example with e(k) = e(k-1) = -32,
D(k-1) = -3 and D(k) = +3. Adjacent terms share a symbol, so not every term
can reach 192. A search over the previous symbol and every symbol sequence
gives the largest \|T\| as 4,536 for 24 positions and 9,072 for 48.

The budget is computed by ``model/budget.py``, which measures the error of
each rounding stage against the exact result over random and boundary
inputs.

6. Test Structures
==================

Scan flip-flops replace every flip-flop except those of the reset
synchronizers and the divider's enable flip-flop. Every chain holds the flip-flops of one clock domain only,
at most 400 of them counted across levels. The domain of lane i holds the
``lclk`` and ``hclk`` flip-flops of partition i and the top's flip-flops on
``lclk<i>``. Falling-edge flip-flops stand at the head of their chains, and
a lockup latch (``DLLx1``) is placed where a chain changes clock tree or
level. Chains are ordered by placement within a domain. The second stage of
a synchronizer follows its first stage directly, so that the first stage
feeds no other flip-flop. The scan ports stand in the RTL with their
outputs tied low until the chains are stitched.

The partition has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), and
the top has 73, listed in the following table with i the lane and j the
partition chain.

================  ========  ===========================================================
Top chain         Clock     Flip-flops, in chain order
================  ========  ===========================================================
16 i + j          lclk<i>   chain j of partition i (its falling-edge flip-flops first),
                            then a share of the top's rising-edge flip-flops of lane i
64 + i            lclk<i>   the top's falling-edge flip-flops of lane i, then the last
                            share of its rising-edge flip-flops
68, 69            fclk      bus stage ``west_q``, 272 flip-flops each
70, 71            fclk      bus stage ``east_q``, 272 flip-flops each
72                rclk      the register port's flip-flops
================  ========  ===========================================================

Top chain k starts at ``scan_in[k]`` and ends at ``scan_out[k]``, so both
ports are 73 bits wide. A partition chain is fed straight from its own top
port, as in the RTL (``scan_in[16 i + j]`` drives ``u_lane<i>/scan_in[j]``),
and ends on the top's rising-edge flip-flops of the same lane clock, behind
a lockup latch. Every chain therefore ends on a flip-flop of the clock on
which its ``scan_out`` is timed in functional mode. The top's rising-edge
flip-flops of lane i are split in placement order into 17 shares, one
for each partition chain and the last for chain 64 + i.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with
the test enable on ``scan_en``. The divider's gate (``ICGx4_ASAP7_75t_R``)
has its test enable tied low (section 2). The partition's flow swaps both
kinds for their SLVT versions before the clock tree is built (section 8).
The shift timing must show every register behind a gate, the ``hclk``
registers included, clocked by ``sclk``. The flat timing script fails
when any register has no clock in either mode.

7. Floorplan
============

7.1 Partition
-------------

The partition core is sized for 54% utilization after scan insertion and
placement, not at synthesis::

    core area = (synthesized cell area + 0.073 um2 x flops) x 1.15 / 0.54

The term 0.073 um2 is the area added by each swap of a flip-flop for its
scan twin (SDFHx1), and the factor 1.15 allows for buffering and repair. The
outline that this gives is recorded in the run records and in the README.

The slicer pins run along the south edge in position order, so that the
decision and error bits of each position enter below the column of the tree
that uses them. The ``afe_`` pins and ``lclk`` sit at the middle of the
south edge. The ``cfg_``, ``gt_``, ``mon_`` and scan pins are on the north
edge, facing the top's lane logic. The trees reduce from the south edge
northwards, and the ``hclk`` update logic sits in the north half. Signals
route on M2 to M6. The power grid uses M1 rails and M5 and M6 straps, with
the supply pins on M6.

7.2 Top
-------

The four partitions are placed in a row along the south edge, lane 0 at the
west, with channels of 10 um (at most 12 um). A strip of 16 rows (4.32 um)
between the partitions and the die's south edge holds the port buffers and
hold cells of the slicer and AFE ports, the lane clock muxes and the buffer
that drives each partition's ``lclk`` pin. Above each partition lies a
band about 56 um high that holds the lane's two SRAMs side by side and the
top's logic of the lane. The SRAMs keep orientation R0 or MY, because their
pins are M4 shapes on one side edge, and face the lane logic. The register
port and the ``rclk`` side of the synchronizers sit at the north middle.
Each lane's reset synchronizer and its bridge's request synchronizer are
held to a box of 40 by 20 um in the band above their partition, where the
lane's top tree starts. Left to the placer, the request synchronizer of
lane 3 stood beside the register port, 144 um from its lane's registers,
and the leaf that reached it delayed a whole branch of lane 3's tree
(run 18). Signals route on M2 to M7.

The neighbor's bus passes ``nb_in`` through two stages of 544 flip-flops in
``nb_pipe``, first ``west_q`` and then ``east_q``, to ``nb_out``, so its
latency stays at exactly two ``fclk`` cycles. Each stage is a fenced group
in the band at about one third and two thirds of the die width (0.315
and 0.720 of the 698.98 um die, x = 220 um and x = 503 um), in the lane
logic of lanes 1 and 2, placed where the wires of its two legs meet. The
bus therefore runs in three legs: from the ``nb_in`` pins on
the west edge to ``west_q``, from ``west_q`` to ``east_q``, and from
``east_q`` to the ``nb_out`` pins on the east edge. The port legs carry
the 450 ps port delays, so they are kept shorter than the middle leg, and
the west box clears the monitor SRAM of lane 1. The legs stay in the
band, because over the partitions, which route on M2 to M6, only M7 is
free. They cross the band on M6 over the SRAMs, which block M1 to M4, and on
M4 and M6 in a corridor about 14 um high above the monitor SRAMs. The
corridor carries no M6 power straps.

The budget of each leg at SS is derived in the following table. Port
budgets count from the mean ``fclk`` arrival at the stage groups, so the
tree's insertion does not enter the port legs. The flip-flop figures are
those of ``SDFHx1_ASAP7_75t_R`` in the kit's RVT SS library at a clock slew
of 40 ps, a load of 1.4 to 2.9 fF and a data slew of 40 to 80 ps: clock to
output about 100 ps, setup about 35 ps.

=================  ========  ===========================================  ========  =========
Leg                Length    Budget at SS                                 Budget    Repeated
                                                                                    wire
=================  ========  ===========================================  ========  =========
nb_in to west_q    220 um    1,000 - 450 (port) - 30 (uncertainty)        485 ps    282 ps
                             - 35 (setup)
west_q to east_q   283 um    1,000 - 30 - 100 (clock to output)           835 ps    362 ps
                             - 35
east_q to nb_out   196 um    1,000 - 450 - 30 - 100                       420 ps    251 ps
=================  ========  ===========================================  ========  =========

The repeated wire is scaled from the first pass, in which the 680 um
crossing from the west edge column to the east took about 870 ps of
repeaters at SS, or about 1.28 ps/um. Each leg is repeated by buffers of
the ``BUFx4`` class about every 40 to 60 um, placed in the band between the
SRAMs and in the channels. The tightest leg, ``east_q`` to ``nb_out``, keeps
about 170 ps, which must also cover the skew between the two groups. With
the stages at one third and two thirds (233 um each) it kept about 120 ps,
and it missed by 1.1 ps at placement in run 13.

The top adds M5 straps over the SRAMs' M4 supply pins, M6 straps across
the band outside the corridor, and M7 to M9 straps over the whole die. The
M6 straps over the SRAMs take about 12% of the M6 tracks there. Without
them the SRAMs were fed through M5 alone, and the static drop reached 38.7%
at ``u_gain1/u_ram``. It is fed from bumps on M9 at most 40 um apart for each
rail, each given to sign-off as its pad footprint on the M9 straps. Each
SRAM is counted at 4 mW. The static drop limit of 3% is shared as 0.6% in
the partition and 2.4% in the top, because the drops of the two levels add.

8. Clock Trees and Hold
=======================

The insertion delay targets are 350 ps for the lane clocks and ``fclk``,
420 ps for ``hclk`` and 595 ps at the top's SRAMs, measured flat from the
top port. Skew is at most 80 ps within a domain and level, and 100 ps
across levels. The lane clock budget is split between the levels as shown
in the following table.

============================================================  ========  ========
Segment                                                       lclk      hclk
============================================================  ========  ========
top port through ``clock_mux`` to the partition's lclk pin    100 ps    100 ps
partition, from its lclk pin to its registers                 250 ps    320 ps
flat, from the top port                                       350 ps    420 ps
============================================================  ========  ========

In the partition the tree builder pads the free branches of each clock to
the latency of its gated branches, so every gated branch counts towards the
latest register. The clock gates are therefore SLVT cells, which gain about
15 ps on each gated branch.

Each lane clock mux is placed at its clock port, below the partition's
``lclk`` pin, and drives two buffers beside it: one for the partition pin,
delayed to 86 ps from the port on placement estimates, and one towards the root of the top's tree. The ``rclk`` tree
is delayed to the mean of the lanes' arrivals. The ``fclk`` port is at the
north middle, and its tree reaches only the two bus stage groups, 129 um
west and 154 um east of the port. The tree builder gives each group a tree
of its own and clones the ``fclk`` mux for the east group; the scan inputs
of every mux, the clone's included, are delayed to the latest ``scan_clk``
arrival, so that in shift the bus stages are clocked with the rest of the
top. The earlier group is delayed at its root to the other group's mean by
the clock ECO after detailed route, on extracted parasitics: balanced on
placement estimates at the tree build, the west group came out 110 to
150 ps after the east once routed (run 15).

A register that the tree builder hangs more than 30 um from its leaf
buffer gets a leaf buffer of its own beside it, on the net that feeds its
old leaf buffer, so that it stays at the depth of the other registers: a
lane 3 synchronizer next to the register port, hung 140 um from its leaf,
had 118.6 ps of clock slew in run 15.

Timing repair leaves the clock trees alone only where no data path runs
through them. The flow SDC bounds ``test_mode`` into the partitions' pins
alone: bounded without an end point, its path ran through the mux selects
into the lane trees, and repair at global route rebuffered and cloned
buffers of lane 2's tree and lane 0's partition pin branch in run 15.

The top's lane registers are brought to the partitions' flat mean arrival
of their lane by a clock ECO on the routed design, because the tree
builder's estimate before detailed route missed by 70 to 190 ps in the
first pass. Their trees are built without padding. After detailed route
and extraction, a script adds delay cells at the root of each top lane
tree, so that the mean arrival of each lane domain's top registers equals
the partitions' flat mean. ECO routing then reroutes the changed clock
nets, and the design is extracted again. If any top lane register still
lies outside 234 to 396 ps flat at SS, the ECO runs once more on the new
extraction. The window's upper end is held 5 ps below the insertion limit
(345 ps), so that a lane whose top registers spread widely keeps its
latest register within 350 ps. A top register at t ps stays
within 100 ps of every partition register at 296 to 334 ps flat (run
12) only if 334 - 100 <= t <= 296 + 100, which gives the window. The
window is recomputed from the partitions' figures whenever the partition
is rebuilt. In run 16 the pin buffers were delayed until their estimate
reached 82 ps, and the pins came to 99.0 to 101.0 ps once extracted, so
the threshold is now 78 ps.

After the clock ECO the top is repaired on its extraction at SS for slew,
capacitance and setup, and then for hold in two passes, functional and
shift, each with the SS and FF corners loaded together. Hold delay at FF
is then added only where SS setup can take it. The falling-edge
registers' SE pins have half a ``scan_clk`` period after the 4 ns input
delay, and a shift pass at FF alone put its delay at the root of
``scan_en`` and broke their setup by 343 ps (run 16). The setup repair
keeps a margin of 40 ps for the hold passes and their ECO routing, which
took 33.6 ps from the east bus leg in run 18. A further pass repairs slew
and capacitance on the nets that the hold buffers loaded. The last pass
sizes cells and swaps their threshold on paths short of 30 ps of setup,
with the hold buffers held and no buffer added, so that ECO routing
keeps each net's topology. The margin covers the 9.4 ps by which the
flow read the east bus leg better than sign-off before the fclk mux clone
was renamed (run 20).

Hold is handled as follows for the four known risks.

1. ``lclk`` to ``hclk``: the divider's gate and its enable flip-flop are
   clocked from a buffer of their own on the ``lclk`` pin, ahead of the
   root buffer, and the ``hclk`` tree starts at the gate output. The
   remaining skew is repaired on the crossing paths.
2. The neighbor's bus: the ``fclk`` tree reaches both stage groups at the
   same latency. Hold on ``nb_in`` is met by the west leg's own wire of
   about 220 um and its repeaters, with no delay cells at the edge. The
   leg's delay at FF, estimated at roughly half of its 300 ps at SS, is
   several times the hold requirement of ``west_q``: 8 ps of uncertainty,
   a hold time under 10 ps at FF, and the group's clock up to half the
   skew after the mean.
3. SRAM pins: each SRAM's address, data and enables are registered next to
   it on the falling edge of the lane clock, so the SRAM clock may arrive up
   to 595 ps late without hold buffers, and setup keeps half a period plus
   that latency. The partition's request and the register port's request
   are registered separately, and the priority between them is applied
   after the registers. The ``gt_`` and ``mon_`` ports therefore reach a
   falling-edge register through one gate at most.
4. Scan shift: every chain stays in one domain, and a lockup latch
   (``DLLx1``) is placed where a chain changes clock tree or level, so no
   shift hop joins two trees without a latch. The flow repairs against one
   SDC in which ``scan_en`` and ``test_mode`` are free, each functional
   clock and ``sclk`` are exclusive behind their ``clock_mux``, and the scan
   ports are constrained, so shift paths get hold repair. Sign-off's
   ``func`` SDC holds both ports at 0. Its ``shift`` SDC holds only
   ``test_mode`` at 1 and leaves ``scan_en`` free, because an ``ICGx1`` with
   SE held at 1 passes no edge in OpenSTA.

The hold-buffer area must stay under 8% of the standard-cell area at each
level, reported by endpoint class (crossing, macro pin, scan, port). At most
35% of the instances may be SLVT cells.

9. Partition Port Budgets
=========================

Budgets at both levels count from the mean clock arrival at the same port
registers, so the clock insertion cancels and only the data path between
the levels moves from one budget to the other. The partition's budgets are
derived from the top's in the following table. Every minimum is 0, so hold
on the partition's ports is repaired inside the partition.

==================  ========  =========================================================
Port                Budget    Derivation
==================  ========  =========================================================
slc\_ in            400 ps    top 360 ps, plus 40 ps for the top's port buffer and the
                              short route to the south pins
afe\_ out           490 ps    top 450 ps, plus 40 ps for the same route
cfg\_               500 ps    registers at both ends; the top keeps about 400 ps for up
                              to 150 um of route, clock-to-output (55 ps) and the
                              offset of its port register (45 ps)
gt_ce, gt_addr,     650 ps    the top captures them half a period later on its
mon\_                         falling-edge registers beside the gain and monitor SRAMs
gt_rdata            550 ps    SRAM clock up to 245 ps late (595 against 350 ps), access
                              218 ps with 10% derate (240 ps), about 40 ps of route
scan ports          as top    40% of the lane clock period in func, 4.0 ns in shift
==================  ========  =========================================================
