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

![Routed cdr_quad](doc/images/cdr_quad_final.png)

The partition `cdr_lane` is **signed off**: its release run gave SIGNOFF
PASS with 27 checks, and every own check passes. The top `cdr_quad` and
so the block are **not signed off**: its last run (run 16, built and judged on the flow as
committed in 64c0217) left `slack`
(the east bus leg's output setup, shift hold from `scan_en`) and `clocks`
(port skew of lclk3) open, with two own checks (flat timing, flat
insertion and skew), all listed in `signoff/pending`: `signoff run
signoff/cdr_quad.toml --record` gave SIGNOFF OPEN with 27 checks passing.
`electrical` now passes. Release 1.0 (`doc/release_notes.rst`) was judged on run 15.

## Targets and results

The partition's figures come from its release run on commit f8c2f8a
(run 14, built by `make`, `signoff run signoff/cdr_lane.toml --release`
from a clean clone). The top's come from run 16 (built by `make` in the
working checkout on the committed flow, `signoff run
signoff/cdr_quad.toml --record`, and `make -k own-checks`); the run table
and each run's record are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, runs 14, 15 |
| Update interval | one update per 8 lclk cycles | 8; 48 symbols a cycle a lane, 384 a update | bench, runs 14, 15 |
| Sign-off, cdr_lane | SIGNOFF PASS | PASS, 27 checks | run 14 |
| Sign-off, cdr_quad | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; open: slack, clocks (electrical, DRC, LVS, IR, gatesim, crossings, equiv, rtl, mutants and the rest pass) | run 16 |
| Setup and hold, both modes, SS TT FF | no negative slack | partition +22.4 ps setup, +14.2 ps hold; top functional setup and hold met except the east bus leg's output setup, -72.3 ps at SS (35 endpoints); shift hold -63.7 ps at FF from `scan_en` (231 endpoints) (missed) | runs 14, 16 |
| Flat timing (own script) | no negative slack | SS shift passes; SS func setup -72.3 ps (bus) and -146.8 ps from `scan_in` into the partitions' chain heads (a scan-only path that sign-off does not time); FF func hold -0.6 ps; FF shift hold -60.3 ps (register port into `u_bridge3`) (missed) | run 16 |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk 211.2 mean, 224.3 ps latest; hclk 254.2 mean, 270.4 ps latest (met) | run 14 |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs, 100 ps to the partition pin | partition registers 268.9 to 306.2 ps, hclk up to 352.4 ps, SRAMs up to 328.4 ps, top lane registers up to 344.1 ps, fclk 350.0 ps latest (met); partition pin of lane 3 at 101.0 ps (missed; lanes 0 to 2 at 99.0 to 99.6 ps) | run 16 |
| Skew | 80 ps within a level, 100 ps across | partition lclk 35.4, hclk 29.7 ps; top lclk0 79.7, lclk1 44.8, lclk2 52.2, fclk 44.9 ps (met); top lclk3 124.7 ps within and across (missed) | runs 14, 16 |
| Hold-buffer area | under 8% of cell area per level | partition 6.15%; top 0.70% (met) | runs 14, 16 |
| SLVT share | at most 35% of instances | pass | run 16 |
| Partition utilization | 54% | 52.13% final | run 14 |
| Routing layers | M2-M6 partition, M2-M7 top | 0 overflow, 0 router violations at both levels | runs 14, 16 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.32%, top 1.99% VDD, 1.89% VSS | runs 14, 16 |
| Scan chains | at most 400 flops across levels; every chain shifts | partition 16 of 228 to 240; top 73, longest 272, all shift | runs 14, 16 |
| Four-state reset simulation | no control output unknown after reset | none at either level | runs 14, 16 |
| Coverage | 90% of lines and branches | lane 100%, 100%; quad passes | runs 14, 15 |
| Mutants | 85% of all, 70% of control | lane 28 of 30, 18 of 20; quad passes (two proved equivalent by `make proofs`) | runs 14, 15 |
| Partition size (estimate) | about 27,000 instances | 44,148 synthesized cells at 24 detector positions (1.64 times) | run 14 |
| Die | locked outlines | lane 157.68 x 78.84 um, quad 698.98 x 146.34 um | runs 14, 15 |

## Status

Closed: the specification, interface, review record, integration notes
and release notes; the RTL of both levels (revised after freeze at
0814ab3 with the reasons named in its commits: hclk by a clock gate, tree
valid bits registered once, 73 scan ports); the testbench with named runs
for every reset case, a test-mode run and the sustained workload; the
flow of both levels to GDS by `make`, the top's clock ECO, the hand-off
views of both levels (`make views`); the partition's sign-off.

Open, with the reason (figures above, rows in `signoff/pending`):

- Top bus: the east leg misses its output budget by 72.3 ps at SS. Its
  repeater chain, from repair at global route, takes about 490 ps from
  the stage to the port; no setup repair runs on the routed top. Three
  attempts have missed it: stages at the edge columns (run 12, -178 ps),
  stages in the band balanced at CTS (run 15, -65.5 ps, a hold buffer on
  the leg), and stages balanced after route (run 16, -72.3 ps). `nb_in`
  hold, fclk skew and fclk insertion are met.
- Top shift hold at FF: `scan_en` into `u_bridge3/u_req_sync/meta` and
  230 more SE pins, -63.7 ps. A hold pass at FF after the clock ECO fixed
  them at the root of `scan_en` and broke shift setup into the
  falling-edge registers by 343 ps, so it was taken out (run 16).
- Top lane 3: its top registers spread over 124.7 ps (falling-edge
  registers and lockups late), so skew, port skew (67.2 ps against
  45.2 ps) and its partition pin (101.0 ps) miss.
- Flat timing: functional setup from `scan_in` into the partitions' chain
  heads (-146.8 ps), a scan-only path that the top SDC's exception no
  longer covers once narrowed to the top's falling-edge heads; FF shift
  hold from the register port into `u_bridge3` (-60.3 ps).
- The partition is 1.64 times its instance estimate at 24 detector
  positions (the hclk update path, reciprocal and registers alone hold
  about 38,500 cells, run 04).
- Mutants: lane survivors 3, 27, 100 (clock-gate enables and a gate clock)
  and 110 (`snapshot_edge` inverted), and quad survivor 26, have neither a
  killing test nor a proof.
- The SRAM views are abstract and typical only, so the SRAM timing, power
  and the IR drop that rests on them are estimates.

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
that brings each lane's top registers to its partition's mean and the
earlier bus stage to the later one on extracted parasitics, and a hold
ECO on extracted parasitics at FF (functional, and at the top shift as
well) and SS, with an electrical repair at SS before the last hold pass
at the top. The top marks its clock trees dont_touch once built, so that
timing repair leaves them as built. Where the `signoff` command does not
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
