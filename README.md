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
so the block are **not signed off**: its release run left `slack`,
`electrical` and `clocks` open, with two own checks (flat timing, flat
insertion and skew), all listed in `signoff/pending`. With those rows,
the recording run on commit f6a60c4 gave SIGNOFF OPEN with 26 checks
passing. Release 1.0 goes on
from this routed top (`doc/release_notes.rst`).

## Targets and results

The figures come from the release runs on commit f8c2f8a: run 14 for the
partition (built by `make`, release run `signoff run
signoff/cdr_lane.toml --release` from a clean clone) and run 15 for the top
(built by `make`, release run from a clean clone of the same commit, own
checks in the working checkout). Both are described in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, runs 14, 15 |
| Update interval | one update per 8 lclk cycles | 8; 48 symbols a cycle a lane, 384 a update | bench, runs 14, 15 |
| Sign-off, cdr_lane | SIGNOFF PASS | PASS, 27 checks | run 14 |
| Sign-off, cdr_quad | SIGNOFF PASS | open: slack, electrical, clocks; crossings, equiv, rtl, ir, gatesim, DRC, LVS, routing and the rest pass | run 15 |
| Setup and hold, both modes, SS TT FF | no negative slack | partition +22.4 ps setup, +14.2 ps hold; top -65.5 ps setup (east bus leg to `nb_out`), -82.3 ps hold (`nb_in` into the west stage), -43.7 ps shift hold at FF (missed) | runs 14, 15 |
| Flat timing (own script) | no negative slack | SS shift passes; SS func setup -65.5 ps; func hold -753 ps (SS) and -824 ps (FF) from `scan_in` into the partitions' hclk chain heads; FF shift hold -35.3 ps (missed) | run 15 |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk 211.2 mean, 224.3 ps latest; hclk 254.2 mean, 270.4 ps latest (met) | run 14 |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs, 100 ps to the partition pin | partition registers 268.6 to 322.3 ps, hclk 320.5 to 368.5 ps, SRAMs up to 371.7 ps (met); top lane registers 291.0 to 316.3 ps mean, lclk0 latest 364.1 ps, fclk latest 354.1 ps, pins of lanes 0 and 2 at 117 ps (missed) | run 15 |
| Skew | 80 ps within a level, 100 ps across | partition lclk 35.4, hclk 29.7 ps; top lclk3 55.0, lclk0 77.2 ps (met); lclk1 86.7, lclk2 194.5, fclk 130.6 ps (missed) | runs 14, 15 |
| Hold-buffer area | under 8% of cell area per level | partition 6.15%; top 2.91% (met) | runs 14, 15 |
| SLVT share | at most 35% of instances | pass | run 15 |
| Partition utilization | 54% | 52.13% final | run 14 |
| Routing layers | M2-M6 partition, M2-M7 top | 0 overflow, 0 router violations at both levels | runs 14, 15 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.32%, top 2.00% (M5 straps at 2.7 um over the gain SRAMs; 2.42% in run 12) | runs 14, 15 |
| Scan chains | at most 400 flops across levels; every chain shifts | partition 16 of 228 to 240; top 73, longest 272, all shift | runs 14, 15 |
| Four-state reset simulation | no control output unknown after reset | none at either level | runs 14, 15 |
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

- Top bus: the east leg misses its output budget by 65.5 ps at SS, and
  `nb_in` hold at the west stage misses by up to 82 ps because the west
  stage's clock arrives 65 ps after the east's once routed. The stages'
  trees were balanced at CTS on placement estimates; no fclk ECO after
  route was run.
- Top clocks: port skew on lclk0 (46.0 ps) and lclk2 (65.3 ps) against
  45.2 ps, fclk 65.3 ps against 50 ps, and clock slew 118.6 ps at TT at
  one synchronizer of `u_bridge3`.
- Top lane 2: timing repair rebuffered the root of its tree, so the clock
  ECO's delay reached only part of its registers (spread 194.5 ps).
- Top electrical: 17 slew pins on long bus wires, and 92 AFE output ports
  with no buffer between the partition pins and the ports.
- Flat hold from `scan_in` into the partitions' hclk chain heads, a
  scan-only path that the functional multicycle leaves at -753 ps when
  timed flat on hclk.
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
