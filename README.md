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

Both levels are signed off. The partition `cdr_lane`, rebuilt from an
empty build folder in a clean clone in run 20, gave SIGNOFF PASS with 28
checks. The top `cdr_quad` was rebuilt from its floorplan in run 22 on
partition views that carry the derate of every input, and gave SIGNOFF
PASS with 29 checks. Every own check passes at both levels, and
`signoff/pending` is empty. Release 1.0 (`doc/release_notes.rst`) was
judged on run 15 and is superseded. One mutant survivor, which differs
only in test mode, has neither a killing test nor a proof (see Status).

## Targets and results

The figures come from run 22 for the top and from run 20 for the
partition. Run 20 built both levels by `make` in a clean clone, the
partition at 6701187, and a second build of its top gave the same database
byte for byte. Run 22 rebuilt the top at 12c226d in a copy of that
build folder, after the partition's views were written again with their
derate margins (the partition's database is unchanged). The top was
judged by `signoff run signoff/cdr_quad.toml --record`, and both levels by
`make -k own-checks`. `make signoff` was not run as one command on run
22's build, and the top of run 22 was built once. The run table and each
run's record are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, runs 14, 15 |
| Update interval | one update per 8 lclk cycles | 8; 48 symbols a cycle a lane, 384 a update | bench, runs 14, 15 |
| Sign-off, cdr_lane | SIGNOFF PASS | PASS, 28 checks | run 20 |
| Sign-off, cdr_quad | SIGNOFF PASS | PASS, 29 checks | run 22 |
| Setup and hold, both modes, SS TT FF | no negative slack | partition +22.4 ps setup, +14.2 ps hold; top +35.1 ps setup (`u_mon3` capture into its SRAM; east bus leg +36.2 ps), +4.4 ps hold (`rp_wdata[9]`, shift, SS) (met) | runs 20, 22 |
| Flat timing (own script) | no negative slack | setup +24.8 ps (SS func), +42.7 ps (SS shift); hold +3.5 ps (FF func and shift) (met) | run 22 |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk 211.1 ps mean; hclk 254.2 ps mean (met) | runs 17, 20 |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs, 100 ps to the partition pin | partition lclk registers 253.5 to 290.2 ps, hclk up to 336.4 ps, SRAMs up to 323.9 ps, top lane registers up to 313.0 ps, fclk 307.1 ps latest, partition pins 83.6 to 85.0 ps (met) | run 22 |
| Skew | 80 ps within a level, 100 ps across | partition lclk 35.4, hclk 29.7 ps; top lclk0 47.8, lclk1 40.4, lclk2 45.6, lclk3 33.7, fclk 20.8 ps; across 41.0 to 58.2 ps (met) | run 22 |
| Hold-buffer area | under 8% of cell area per level | partition 6.15%; top 2.58% (met) | runs 14, 22 |
| SLVT share | at most 35% of instances | 2.21% combined (met) | run 22 |
| Partition utilization | 54% | 52.13% final | run 14 |
| Routing layers | M2-M6 partition, M2-M7 top | 0 overflow, 0 router violations at both levels | runs 20, 22 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.32%, top 1.99% VDD, 1.89% VSS (estimates on the SRAMs' views) | runs 20, 22 |
| Scan chains | at most 400 flops across levels; every chain shifts | partition 16 of 228 to 240; top 73, longest 272, all shift | run 22 |
| Four-state reset simulation | no control output unknown after reset | none at either level | run 22 |
| Coverage | 90% of lines and branches | lane 100%, 100%; quad passes | run 20 |
| Mutants | 85% of all, 70% of control | lane 28 of 30, 19 of 20; quad 28 of 30, 20 of 20; lane 100 and quad 20 and 26 proved equivalent by `make proofs`, lane 27 by `make proofs-long`; lane 3 open | runs 20, 22 |
| Partition size (estimate) | about 27,000 instances | 44,148 synthesized cells at 24 detector positions (1.64 times) | run 14 |
| Die | locked outlines | lane 157.68 x 78.84 um, quad 698.98 x 146.34 um | runs 14, 15 |

## Status

Closed: the specification, interface, review record, integration notes
and release notes; the RTL of both levels (revised after freeze at
0814ab3 with the reasons named in its commits: hclk by a clock gate, tree
valid bits registered once, 73 scan ports); the testbench with named runs
for every reset case, a test-mode run and the sustained workload; the
flow of both levels to GDS by `make`, the top's clock ECO and ECO passes,
the hand-off views of both levels (`make views`), whose input checks
carry the derates; the sign-off of both levels and every own check. The
flow of run 20 built the same top twice byte for byte; run 22's top was
built once. The lane flow's sessions that read a SPEF printed no
unresolved instance (STA-1648) in run 20, and the top's none in runs 21
and 22.

Open, with the reason:

- Mutants: lane survivor 3 (a shadow register's gate clock inverted) has
  neither a killing test nor a proof. It differs only in test mode, where
  the specification leaves the hclk logic open, so no test from the
  specification can kill it.
- Lane survivor 27 (the gain word's clock gate not opened in reset) is
  proved equivalent by `make proofs-long`, which the test command does
  not run. Its four proofs, one a gain, passed in 228 to 339 s each, 5 min
  40 s side by side (run 22). Earlier in that session, on a loaded
  machine, one of them ran past its limit of 900 s, since raised to
  1800 s.
- repair_design run in the same session after repair_timing -hold stops
  on RSZ-0074 (no global route for a net that hold repair changed), so
  the slew repair after the hold passes runs in a session of its own.
- OpenSTA's write_timing_model leaves out the SDC's derates, so the views
  carry each input's derate as a margin computed by the flow
  (`flow/pnr/abstract_lib.tcl`, run 22). The margin comes from each
  input's worst path only, and the top's input delays count from a
  register at the mean of the top's registers alone, 9.9 ps earlier at
  `l3_slc_vld` than flat timing, which counts the partitions' registers
  too (run 22). Paths through the partitions are therefore judged by flat
  timing.
- The partition is 1.64 times its instance estimate at 24 detector
  positions (the hclk update path, reciprocal and registers alone hold
  about 38,500 cells, run 04).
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
| `make proofs`, `make proofs-long`, `make proofs-bad` | the equivalence proofs of surviving mutants (the gain word's four, 4 to 6 minutes each, in `proofs-long`), and their bad cases |
| `make own-checks` | scan shift and four-state reset simulations, flat timing, insertion and skew, hold-buffer classes, SLVT share, and the floorplan check on the final databases |
| `make pictures`, `make bumps` | layout pictures in `doc/images`, and the top's bump feed points in `signoff/cdr_quad.bumps.toml` |
| `make synth DESIGN=cdr_lane` | synthesis of one level into `build/<level>/1_synth.v` |
| `python3 model/cdr_model.py --selftest` | self-test of the reference model |
| `python3 model/budget.py` | the error budget of the word widths |

Each physical stage runs in an OpenROAD session of its own on 8 threads,
with one corner loaded unless said otherwise: the clock tree and setup
repair at SS, hold repair at FF and then SS, setup repair at global
route. The partition then repairs hold on its extraction at FF and SS.
The top runs a clock ECO that brings each lane's top registers to its
partition's mean and the earlier bus stage to the later one on extracted
parasitics, then repairs slew, capacitance and setup at SS on the
extraction, then repairs hold in two passes, functional and shift,
each with SS and FF loaded together so that no hold delay breaks setup at
SS, and last sizes cells on paths short of 30 ps of setup, with the hold
buffers held. The top marks its clock trees dont_touch once built, so that timing
repair leaves them as built. Where the `signoff` command does not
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
