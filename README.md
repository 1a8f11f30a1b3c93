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
stands at SIGNOFF OPEN with one pending row. The top `cdr_quad`, after its
second pass, stands at SIGNOFF OPEN with every miss listed in
`signoff/pending`. The RTL is frozen (see below).

## Targets and results

The figures come from the runs named in the last column, described in
`runs/`. Run 11 rebuilt the partition from its route stage with the
scripts of commit d4be1f2 and signed it off. Run 12 built the top from its
netlist to GDS by `make` with the scripts of commit ef0f9ff and signed it
off with the pending rows of commit a37c96a; its figures are recorded in
`runs/signoff.csv` from commit 205e7a9 on.
Bench figures come from the sign-off runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, runs 11, 12 |
| Update interval | one update per 8 lclk cycles | 8 | bench, runs 11, 12 |
| Sign-off, cdr_lane | SIGNOFF PASS | OPEN: 27 checks pass, rtl open (2 of 3,868 registers) | run 11 |
| Sign-off, cdr_quad | SIGNOFF PASS | OPEN: 20 checks pass (DRC, LVS trace, routing, grid, macros, placement, structure, constrained, exceptions, SDC, bench, coverage, mutants, power, goals among them; record written); open in `signoff/pending`: slack, electrical, clocks, crossings, equiv, rtl, ir, gatesim (tool row); levels open on the partition | run 12 |
| Setup and hold, both modes, SS TT FF | no negative slack | partition +27.0 ps setup, +11.1 ps hold; top -178 ps setup (the bus across the die), -131 ps hold (missed) | runs 11, 12 |
| Flat timing (own script, both netlists) | no negative slack | SS func setup -326 ps, SS shift hold -45 ps, FF func hold -7.4 ps, FF shift hold -131.5 ps (missed) | run 12 |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk mean 237.6, latest 252.4 ps (missed); hclk mean 366.1, latest 385.5 ps (missed) | run 11 |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs, 100 ps to the partition pin | partition registers 295.5 to 334.8 ps and SRAMs up to 512.7 ps (met); top lane registers 403 to 521 ps mean, fclk 502.5 ps latest, hclk 466.8 ps, partition pins 104.9 to 106.3 ps (missed) | run 12 |
| Skew | 80 ps within a level, 100 ps across | partition lclk 37.9, hclk 33.3 ps; rclk 45.6 ps (met); top lane registers 86.6 to 164.1 ps, fclk 129.4 ps, across levels 209 to 322 ps (missed) | runs 11, 12 |
| Hold-buffer area | under 8% of cell area per level | partition 7.01% (crossing 2.37, scan 4.14, port 0.47, other 0.03); top 13.07% (scan 5.93, port 5.14, macro pin 1.50, other 0.28, crossing 0.22; missed) | runs 11, 12 |
| SLVT share | at most 35% of instances | partition 1.86%, top 3.94%, levels combined 2.06% | run 12 |
| Partition utilization | 54% | 52.98% final (fill left out) | run 11 |
| Channels between partitions | at most 12 um | 10.37 um | run 12 |
| Routing layers | M2-M6 partition, M2-M7 top | partition M2-M6, 0 router violations; top M2-M7, 0 overflow (17.6% used), 0 router violations | runs 11, 12 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.25%; top 2.42% VDD, 2.46% VSS at the gain SRAMs (missed, 38.7% in run 10) | runs 11, 12 |
| Scan chains | at most 400 flops across levels; every chain shifts | partition 16 chains of 228 to 240, all shift; top 64 chains of 253 to 299 across levels, 76 lockups, all shift | runs 11, 12 |
| Four-state reset simulation | no control output unknown after reset | partition none; top none, with the power-on order of the specification | runs 11, 12 |
| Coverage | 90% of lines and branches | quad 99.7% lines, 99.65% branches; lane 100%, 100% | runs 11, 12 |
| Mutants | 85% of all, 70% of control | quad 28 of 30, 18 of 20; lane 27 of 30, 17 of 20 | runs 11, 12 |
| Partition size (estimate) | about 27,000 instances | 44,049 synthesized cells, 49,329 final standard cells, at 24 detector positions | run 11 |
| Top own logic (estimate) | about 14,000 instances | 9,562 synthesized cells | run 12 |

## Status

Closed: the specification, interface and review record; the reference
model and error budget; the RTL of both levels at full size; the
self-checking testbench (nine runs, passing on the RTL and, at sign-off, on
the synthesized and final netlists of the partition from random starts);
the constraints of both modes at both levels; the flow of both levels to
GDS by `make`, with hand-off views of the partition (LEF, Liberty per
corner in a session of its own, netlist, SPEF, mode SDCs); the project's
own checks; CI.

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
  them apart, and the pairing fails (runs 09, 11). Not resolved.
- hclk insertion misses its 320 ps share in the partition after three
  builds (runs 06, 07, 09; 366.1 ps mean in run 11): the divider flop, its
  select inverter and the AO22 take about 125 ps before the hclk tree
  starts. An ICG-based divider would need an RTL change and a review. The
  lclk tree's latest register is 2.4 ps over its 250 ps share.
- Top timing (run 12). The top's register trees came out 70 to 190 ps
  later once extracted than the tree builder's estimate on which they were
  delayed to the partitions' mean, so the lane registers of the top stand
  200 to 320 ps from the partitions' and the cross-level paths miss
  (flat setup and shift hold, port skew). The bus crosses the die from
  the west to the east column in one fclk period and misses by 178 ps at
  SS. fclk reaches its columns at up to 502 ps with 129 ps of skew.
- Top hold buffers take 13.07% of the top's cell area, the scan hops of
  the bus columns and the bus ports most of it (run 12).
- Top chains: 20 chains end on bus or register port flops, whose scan
  outputs are timed on the lane clock in functional mode, so `crossings`
  fails on them (run 12). Forty partition scan inputs are fed by the
  top's falling-edge chain heads, so `equiv` and `rtl` report them against
  the RTL, where they come from the ports; putting the falling-edge flops
  at the chain heads, as the specification requires, rules out the RTL's
  connection.
- Top IR drop: 2.42% (VDD) and 2.46% (VSS) against 2.4%, at the gain
  SRAMs (run 12).
- Top `gatesim` stands as a tool row: at the top the check simulates the
  partition from its RTL, and its random start leaves the partition's hclk
  reset synchronizer set while its asynchronous clear is already low, a
  state that no power-on clear follows and that silicon or a four-state
  simulator cannot reach. The own four-state reset simulation of the final
  netlists of both levels stands in and passes.
- The testbench drives test_mode at 0 only, so the divider's test-mode
  path is not simulated (lane survivor 18 shows it). Quad survivors 20 (the
  gain SRAM's clock pin inverted), 26 (`stage_vld` reset bit) and control
  101 and 105 are candidate equivalents by reasoning, not proved.
- The top's four-state reset simulation passes only with the power-on
  order that the specification requires (register port reset before the
  lane resets are released); without it the lanes take an unknown register
  request.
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
| `make build/cdr_lane/6_final.gds abstract` | the partition to GDS and the views that the top is built on |
| `make build/cdr_quad/6_final.gds` | the top to GDS on the partition's views, through its clock ECO after detailed route |
| `make views` | the hand-off views of both levels in `build/<level>/views`: GDS, LEF, Liberty SS TT FF, netlist, SPEF, mode SDCs, hold-buffer report |
| `make proofs`, `make proofs-bad` | the equivalence proofs of surviving mutants, and their bad cases |
| `make own-checks` | scan shift and four-state reset simulations, flat timing, insertion and skew, hold-buffer classes, SLVT share, and the floorplan check on the final databases |
| `make pictures`, `make bumps` | layout pictures in `doc/images`, and the top's bump feed points in `signoff/cdr_quad.bumps.toml` |
| `make synth DESIGN=cdr_lane` | synthesis of one level into `build/<level>/1_synth.v` |
| `python3 model/cdr_model.py --selftest` | self-test of the reference model |
| `python3 model/budget.py` | the error budget of the word widths |

Each physical stage runs in an OpenROAD session of its own on 8 threads,
with one corner loaded: the clock tree and setup repair at SS, hold repair
at FF and then SS, setup repair at global route, at the top a clock ECO
that brings each lane's top registers to its partition's mean on
extracted parasitics, and a hold ECO on extracted parasitics at FF and SS. Where the `signoff` command does not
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
| `doc/integration.rst` | clocks, resets, pins, port budgets, power feed, test and views for chip integration |
| `doc/release_notes.rst` | contents, figures and open items of release 1.0 |
| `runs/` | the run table and a record of each run that decided something |
