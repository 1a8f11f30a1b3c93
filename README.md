# Quad CDR and Baseline Tracker

This block recovers the sampling phase and tracks the baseline and the DFE
tap 1 of four receive lanes of a 106.25 Gb/s PAM4 long-reach serdes. Each
lane takes 48 PAM4 decisions and 48 slicer errors per cycle of its
1.107 GHz clock, runs a Mueller-Muller timing detector and baseline and
tap-1 correlators, and updates a four-state Kalman filter once every 8
cycles that drives the phase-interpolator code and the AFE trims. It is
built in ASAP7 as a lane partition `cdr_lane`, hardened once and placed four
times, under a top `cdr_quad` with eight SRAMs, a register port and a
544-bit neighbor's bus.

![Routed cdr_lane](doc/images/cdr_lane_final.png)

![Routed cdr_quad](doc/images/cdr_quad_final.png)

The design is **not signed off**. Both levels are built from RTL to GDS by
`make` and judged whole by the `signoff` command. The partition `cdr_lane`
stands at SIGNOFF OPEN with one pending row, and the top `cdr_quad`, after
its first pass, at SIGNOFF OPEN with every miss listed in
`signoff/pending`. The RTL is frozen (see below).

## Targets and results

The figures come from the runs named in the last column, described in
`runs/`: run 09 built the partition on commit 078d434 and signed it off on
95a4bf6; run 10 built the top on the scripts of commit b981f4d (SDC of 95a4bf6)
and signed it off on b981f4d and, with the fixes listed in run 10, on
dd811fc. Bench figures come from the sign-off runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, run 09 |
| Update interval | one update per 8 lclk cycles | 8 | bench, run 09 |
| Sign-off, cdr_lane | SIGNOFF PASS | OPEN: 26 checks pass, rtl open (2 of 3,868 registers) | run 09 |
| Sign-off, cdr_quad | SIGNOFF PASS | OPEN: 20 checks pass (DRC, LVS trace, routing, grid, macros, structure, exceptions, bench, coverage, mutants, power, SDC, record); open in `signoff/pending`: slack, electrical, clocks, crossings, constrained, equiv, rtl, ir, gatesim; levels open on the partition | run 10 |
| Setup and hold, both modes, SS TT FF | no negative slack | partition +23.5 ps setup, +11.0 ps hold; top -269 ps setup, -253 ps hold (missed) | runs 09, 10 |
| Flat timing (own script, both netlists) | no negative slack | SS func setup -414 ps, hold -25 ps; SS shift hold -279 ps; FF func setup -353 ps, hold -42 ps; FF shift hold -262 ps (missed) | run 10 |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk mean 238.0, latest 252.7 ps (missed); hclk mean 367.8, latest 387.6 ps (missed) | run 09 |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs | fclk 182.3 ps mean, 213.7 latest (met); lane clocks: top registers 398 to 648 ps mean, partition registers 523 to 712 ps mean, hclk 652 to 842 ps, SRAMs up to 682 ps (missed) | run 10 |
| Skew | 80 ps within a level, 100 ps across | partition lclk 37.3, hclk 33.8 ps; flat: fclk 51.3 ps (met), top lane registers 98 to 259 ps within the level and 194 to 309 ps across levels (missed) | runs 09, 10 |
| Hold-buffer area | under 8% of cell area per level | partition 7.01% (crossing 2.37, scan 4.14, port 0.47, other 0.03); top 12.03% (scan 8.79, macro pin 1.37, crossing 0.83, port 0.65; missed) | runs 09, 10 |
| SLVT share | at most 35% of instances | partition 1.86%, top with partitions 2.42% | run 10 |
| Partition utilization | 54% | 52.97% final (fill left out) | run 09 |
| Channels between partitions | at most 12 um | 10 um | run 10 |
| Routing layers | M2-M6 partition, M2-M7 top | partition M2-M6, 0 router violations; top M2-M7, 0 overflow, 0 router violations | runs 09, 10 |
| Static IR drop | 0.6% partition, 2.4% top | partition passes 0.6%; top 38.7% VDD, 40.5% VSS at u_gain1/u_ram (missed) | runs 09, 10 |
| Scan chains | at most 400 flops across levels; every chain shifts | partition 16 chains of 228 to 240, all shift; top 64 chains of 271 to 284 across levels, 1 or 2 lockups each, all shift | runs 09, 10 |
| Four-state reset simulation | no control output unknown after reset | partition none; top none, with the power-on order of the specification | runs 09, 10 |
| Coverage | 90% of lines and branches | quad 99.7% lines, 99.65% branches; lane 100%, 100% | bench of commit dad9de3 |
| Mutants | 85% of all, 70% of control | quad 28 of 30, 18 of 20; lane 27 of 30, 17 of 20 | bench of commit dad9de3 |
| Partition size (estimate) | about 27,000 instances | 44,049 synthesized cells, 49,328 final standard cells, at 24 detector positions | run 09 |
| Top own logic (estimate) | about 14,000 instances | 9,604 synthesized cells | run 10 |

## Status

Closed: the specification, interface and review record; the reference
model and error budget; the RTL of both levels at full size; the
self-checking testbench (nine runs, passing on the RTL and, at sign-off, on
the synthesized and final netlists of the partition from random starts);
the constraints of both modes at both levels; the flow of both levels to
GDS with hand-off views of the partition (LEF, Liberty per corner in a
session of its own, netlist, SPEF, mode SDCs); the project's own checks;
CI.

**RTL freeze** is declared at commit 0814ab3. Every RTL change from there
on needs a reason from a report, a review or a failing test, named in its
commit. None has been made since.

Open, with the reason:

- The partition is 1.63 times its instance estimate (44,049 synthesized
  cells at 24 detector positions). The hclk update path, the reciprocal and
  the lane registers alone hold about 38,500 cells (run 04). The plan's
  shared reciprocal could not be scheduled within a window under the
  present reacquire rule.
- Partition `rtl` check: two registers, the adder trees' first valid stage
  in `ted_mm` and `corr_baseline`, which equal `prod_vld` and its
  counterpart. The check's own RTL synthesis merges them, the flow keeps
  them apart, and the pairing fails (run 09). Not resolved.
- hclk insertion misses its 320 ps share in the partition after three
  builds (runs 06, 07, 09; best 367.8 ps mean): the divider flop, its
  select inverter and the AO22 take about 125 ps before the hclk tree
  starts. An ICG-based divider would need an RTL change and a review. The
  lclk tree's latest register is 2.7 ps over its 250 ps share.
- The top's first pass (run 10) fails sign-off. Its clock ports sit far
  from their muxes and each partition pin hangs on a long wire from its
  root buffer, so the partition pins arrive 170 to 260 ps after the port;
  the bus flops are not held to their edge columns; the slicer inputs,
  kept unbuffered at the top, cannot take hold buffers; the SRAMs' supply
  drops 39%; hold buffers take 12% of the top's area, most on scan hops;
  and the gate-level runs of the top show lane 2's AFE outputs changing
  out of turn, which is not explained. Each miss stands in
  `signoff/pending` with its figure, and run 10 names the next fixes.
- The top was not rebuilt by make after its last SDC change: its ECO,
  final and GDS stages ran the committed scripts by hand (run 10), and a
  clean `make signoff` rebuilds it on the newer SDC. The partition's last
  ECO script change (`-allow_congestion` on the incremental global route)
  came after run 09 and was not rerun at the partition.
- Flat insertion: the partition pins arrive 285 to 474 ps after the top
  port once extracted, so the partitions' registers stand at 523 to 712 ps
  against 350 ps, and the top's registers of a lane, delayed to the
  partition's mean at the tree estimate, now stand 194 to 309 ps apart
  from them (insertion-skew script on the final netlists and SPEF).
- The testbench drives test_mode at 0 only, so the divider's test-mode
  path is not simulated (lane survivor 18 shows it). Quad survivors 20 (the
  gain SRAM's clock pin inverted), 26 (`stage_vld` reset bit) and control
  101 and 105 are candidate equivalents by reasoning, not proved.
- The top's four-state reset simulation passes only with the power-on
  order that the specification now requires (register port reset before
  the lane resets are released); without it the lanes take an unknown
  register request.
- `tests/cases/sta_bad/lane_bad.v` was written once by a script that is not
  kept; it stands as a hand-maintained bad case.

## Building

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Python 3 runs the reference model and the
generators.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition through global placement, early sign-off checks of both levels, the floorplan check, and the bad cases of every own check |
| `make signoff` | both levels from their netlists to GDS (partition first, with its views), the sign-off command on each, then the own checks |
| `make build/cdr_lane/6_final.gds views` | the partition to GDS and its hand-off views in `build/cdr_lane/views` |
| `make build/cdr_quad/6_final.gds` | the top to GDS on the partition's views |
| `make own-checks` | scan shift and four-state reset simulations, flat timing, insertion and skew, hold-buffer classes, SLVT share, and the floorplan check on the final databases |
| `make pictures`, `make bumps` | layout pictures in `doc/images`, and the top's bump feed points in `signoff/cdr_quad.bumps.toml` |
| `make synth DESIGN=cdr_lane` | synthesis of one level into `build/<level>/1_synth.v` |
| `python3 model/cdr_model.py --selftest` | self-test of the reference model |
| `python3 model/budget.py` | the error budget of the word widths |

Each physical stage runs in an OpenROAD session of its own on 8 threads,
with one corner loaded: the clock tree and setup repair at SS, hold repair
at FF and then SS, setup repair at global route, and a hold ECO on
extracted parasitics at FF and SS. Where the `signoff` command does not
measure, own scripts stand in (`scripts/netsim`, `scripts/sta`,
`scripts/check_floorplan.tcl`), each with a bad case in CI that it must
fail.

`build/` holds every result and is never committed. Stages are rebuilt
when the content of their inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | data path, arithmetic, timing, clocks, resets, floorplan, clock trees |
| `doc/interface.rst` | ports, registers, register port protocol, collisions and resets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the run table and a record of each run that decided something |
