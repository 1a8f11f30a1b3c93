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

![cdr_quad, final layout: the four partitions in the south, the SRAMs, bus stages and register port in the band above them](doc/images/cdr_quad_small.png)

Release 1.1 (`doc/release_notes.rst`) is signed off at both levels. Its
release run, run 23 on commit fef921a, built both levels from an empty
build folder by `make signoff RELEASE=1` as one command, and gave SIGNOFF
PASS with the sign-off command's release bars for the partition
`cdr_lane` (28 checks) and the top `cdr_quad` (30
checks). Every own check passed at both levels, and `signoff/pending` is
empty. Release 1.0 was judged on run 15, with its top failing, and is
superseded. The open items, none of them a sign-off check, are listed
under Status. The commits after fef921a add the layout pictures, the
instance counts and the run record, and make the final stage read its
flow SDC after the extraction, which changes only that stage's summary
report (the final database and DEF stay byte for byte the same, run 23),
and add a second bench of the top for the SRAM holding registers' reset
and faults that it catches, with no RTL changed. Run 24
(`runs/24_holding_bench.rst`) judged both levels again with the release
bars on 7b4f283, which has that bench with its checks of the write
holding register and their fault, on a build of the same flow inputs:
SIGNOFF PASS for `cdr_lane` (28 checks) and `cdr_quad` (31 checks, the
faults check added), with the figures of run 23, and every own check
passed. The checks of the read holding register and their fault came
after 7b4f283. They change only the second bench, its runs and the
faults in `signoff/cdr_quad.toml`, and a fault patch, which no flow stage
reads, and were judged by the test command alone (run 25,
`runs/25_read_holding_bench.rst`), not by a release run.

## Targets and results

Every figure below comes from the release run, run 23
(`runs/23_release.rst`), unless its row names another run: `make signoff
RELEASE=1 THREADS=6` as one command, on commit fef921a, in a fresh clone
whose build folder was empty. It built both levels from their RTL to GDS,
judged each with `signoff run --release`, and ran every own check.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | 23, fef921a |
| Update interval | one update per 8 lclk cycles | 8, with 48 symbols a cycle a lane and 384 an update | 23, fef921a |
| Sign-off, cdr_lane | SIGNOFF PASS | PASS with the release bars, 28 checks | 23, fef921a |
| Sign-off, cdr_quad | SIGNOFF PASS | PASS with the release bars, 30 checks | 23, fef921a |
| Setup, both modes, SS TT FF | no negative slack | partition +22.4 ps (func, SS); top +35.1 ps (`u_mon3` capture into its SRAM, func, SS), east bus leg +36.2 ps | 23, fef921a |
| Hold, both modes, SS TT FF | no negative slack | partition +14.2 ps (FF); top +4.4 ps (`rp_wdata[9]`, shift, SS), +7.7 ps at FF | 23, fef921a |
| Flat timing (own script) | no negative slack | setup +24.8 ps (SS func), +42.7 ps (SS shift); hold +3.5 ps (FF func and shift) | 23, fef921a |
| Insertion, partition from its pin (SS) | lclk 250 ps, hclk 320 ps | lclk 211.2 ps mean, 224.3 ps latest; hclk 254.2 ps mean, 270.4 ps latest | 23, fef921a |
| Insertion, flat from the top port (SS) | 350 ps lane clocks and fclk, 420 ps hclk, 595 ps SRAMs, 100 ps to the partition pin | partition lclk registers 253.5 to 290.2 ps, hclk up to 336.4 ps, SRAMs up to 323.9 ps, top lane registers up to 313.0 ps, fclk 307.1 ps latest, partition pins 83.6 to 85.0 ps | 23, fef921a |
| Skew | 80 ps within a level, 100 ps across | partition lclk 35.4 ps, hclk 29.7 ps; top lclk0 47.8, lclk1 40.4, lclk2 45.6, lclk3 33.7, fclk 20.8 ps; across 41.0 to 58.2 ps | 23, fef921a |
| Hold-buffer area | under 8% of cell area a level | partition 6.15%; top 2.58% | 23, fef921a |
| SLVT share | at most 35% of instances | 2.21% over both levels | 23, fef921a |
| Partition utilization | 54% | 52.13% final | 23, fef921a |
| Channels between partitions | at most 12 um | 10.37 um widest | 23, fef921a |
| Routing layers | M2-M6 partition, M2-M7 top | both within their layers, 0 overflow, 0 router violations | 23, fef921a |
| Static IR drop | 0.6% partition, 2.4% top (3% shared) | partition 0.32%; top 1.99% VDD, 1.89% VSS (estimates on the SRAMs' views) | 23, fef921a |
| Scan chains | at most 400 flops across levels, every chain shifts | partition 16 of 228 to 240; top 73, longest 272; all shift | 23, fef921a |
| Four-state reset simulation | no control output unknown after reset | none at either level | 23, fef921a |
| Coverage | 90% of lines and branches | lane 100% and 100%; quad 99.7% and 99.7% | 23, fef921a |
| Mutants | 85% of all, 70% of control | lane 28 of 30 and 19 of 20; quad 28 of 30 and 20 of 20; lane 100 and quad 20 and 26 proved equivalent by `make proofs`, lane 27 by `make proofs-long` (run 22); lane 3 open | 23, fef921a |
| Power (workload, TT) | no target | partition 9.10 mW; top 116.85 mW with the SRAMs at 4 mW each | 23, fef921a |
| Die | locked outlines | lane 157.68 x 78.84 um, quad 698.98 x 146.34 um | 23, fef921a |

## Size

The requirements estimate about 27,000 instances for each partition,
about 14,000 for the top's own logic, and about 122,000 placed instances
in all, plus eight SRAMs. The following counts are the placed instances of
each final database other than fill, decap and tap cells (`make
instances`, and sign-off's `placed_cells`), from run 23 at fef921a, with
`DET_POSITIONS` at 24 detector positions a cycle (the requirements accept
24 to 48).

| Level | Placed instances | Of them hold buffers | Estimate | Ratio |
|---|---|---|---|---|
| `cdr_lane`, one partition | 48,676 | 3,724 | about 27,000 | 1.80 |
| `cdr_quad`, the top's own | 16,959 cells, 8 SRAMs | 641 | about 14,000 | 1.21 |
| Whole block, four partitions and the top | 211,663 cells, 8 SRAMs | 15,537 | about 122,000 | 1.73 |

The design is off the estimates by these factors. The partition's hclk
update path, reciprocal and registers alone hold about 38,500 cells (run
04), and the top's hold and repair buffers, scan lockup latches and clock
muxes come on top of its logic. No function was added or left out to
reach a size.

## Status

Closed: the specification, interface, review record, integration notes
and release notes; the RTL of both levels (revised after freeze at
0814ab3 with the reasons named in its commits: hclk by a clock gate, tree
valid bits registered once, 73 scan ports); the testbench with named runs
for every reset case, a test-mode run and the sustained workload; a
second bench of the top, for the reset of the SRAM holding registers; the
flow of both levels to GDS by `make`, the top's clock ECO and ECO passes,
the hand-off views of both levels (`make views`), whose input checks
carry the derates; the final stage's timing of each sign-off mode, which
reads the worst paths as sign-off does (run 23); the sign-off of both
levels with the release bars, and every own check (run 23). Run 20 built
the same top twice byte for byte, and run 23 gave the final databases of
runs 20 and 22 again, byte for byte.

The testbench `tb/cdr_quad_tb.sv` and its model package are locked, so
the second bench, `tests/bench/cdr_quad_hold_tb.sv`, stands beside them
as an `[[extra_bench]]` of the top. Outside a release, the sign-off
command's coverage and mutants checks run it with the first bench; at a
release the first bench binds alone. It checks the write and the read
holding register of each lane (interface document, section 3.3) in three
runs, each from a random start. On each lane, on the SRAM that the run
takes first, a read of half 1 alone after the power-on reset must return
0, and after a write of half 1 alone the word must read back with a low
half of 0. On both SRAMs, half 0 and half 1 are then written and the word
read back, which leaves a nonzero upper half in the read holding
register. Half 0 is written, the lane is reset, and a read of half 1
alone must again return 0. Last, half 1 is written, and the word's low
half must be 0. The second run takes the monitor SRAM first, the others
the gain table. The faults `tests/faults/write_hold_reset.patch` and
`tests/faults/read_hold_reset.patch` each remove the lane reset of one
holding register. Each passes every run of the first bench and fails the
second. The faults check plants them and runs `make bench-extra`,
because its bench check takes no extra bench.

Open, with the reason:

- `make signoff` orders the top's sign-off after the partition's only
  through the top's build. With both levels already built, both sign-off
  runs start together, and the top's power and levels checks read the
  partition's sign-off folder while it is being rewritten. In run 24 a
  partition run started by hand beside the top's gave that fault: the
  top's power check counted no partition (80.463 mW) and its levels check
  found no partition run. The second `make signoff` of run 24 started both
  runs together, and the top's run was stopped by hand. With both levels
  built, run the partition's sign-off first.
- Mutants: lane survivor 3 (a shadow register's gate clock inverted) has
  neither a killing test nor a proof. It differs only in test mode, where
  the specification leaves the hclk logic open, so no test from the
  specification can kill it. No test or draw was changed for it.
- Lane survivor 27 (the gain word's clock gate not opened in reset) is
  proved equivalent by `make proofs-long`, which the test command does
  not run. Its four proofs, one a gain, passed in 228 to 339 s each, 5 min
  40 s side by side (run 22). Earlier in that session, on a loaded
  machine, one of them ran past its limit of 900 s, since raised to
  1800 s.
- OpenSTA's write_timing_model leaves out the SDC's derates, so the views
  carry each input's derate as a margin computed by the flow
  (`flow/pnr/abstract_lib.tcl`, run 22). The margin comes from each
  input's worst path only, and the top's input delays count from a
  register at the mean of the top's registers alone, 9.9 ps earlier at
  `l3_slc_vld` than flat timing, which counts the partitions' registers
  too (run 22). Paths through the partitions are therefore judged by flat
  timing (setup +24.8 ps, hold +3.5 ps in run 23).
- repair_design run in the same session after repair_timing -hold stops
  on RSZ-0074 (no global route for a net that hold repair changed), so
  the slew repair after the hold passes runs in a session of its own.
- The design is off its instance estimates (Size): the partition 1.80
  times, the top's own logic 1.21 times, the whole 1.73 times.
- The SRAM views are abstract and typical only, so the SRAM timing, power
  and the IR drop that rests on them are estimates.
- The insertion and skew script runs at SS only.

## Building

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog, KLayout, SymbiYosys with Yosys-SMTBMC for the proofs,
ImageMagick's `convert` for `make pictures`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Python 3 runs the
reference model and the generators.

The test command is `.ci/run` (it checks the tools and runs `make ci`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition through global placement, early sign-off checks of both levels, the floorplan check, the proofs of equivalent mutants, and the bad cases of every own check and proof, the second bench (`make bench-extra`), then the top's faults check (`make check-faults`) |
| `make bench-extra` | builds the top's second bench with Verilator on the RTL and runs it once for each plusargs entry of its `[[extra_bench]]` in `signoff/cdr_quad.toml`; fails unless each run prints BENCH PASS and no BENCH FAIL |
| `make check-faults` | the sign-off command's faults check of the top, the one level that lists faults: each `[[fault]]` in `tests/faults` planted in a copy of the project, where the test that it names must fail |
| `make signoff THREADS=6` | both levels from their RTL to GDS, the partition first with its views; the sign-off command on each level, the partition's beside the top's build; the own checks beside the top's sign-off; three jobs at a time, flow stages on 8 threads, each sign-off on `THREADS` |
| `make signoff RELEASE=1 THREADS=6` | the same, with the sign-off command's release bars (`--release`) on both levels |
| `make build/cdr_lane/6_final.gds abstract` | the partition to GDS and the views that the top is built on |
| `make build/cdr_quad/6_final.gds` | the top to GDS on the partition's views, through its clock ECO after detailed route |
| `make final DESIGN=<level>` | a level's final database and `build/<level>/reports/final_modes.rpt`, its worst path of each check in each sign-off mode at SS, TT and FF, timed with the mode's SDC on the final extraction |
| `make views` | the hand-off views of both levels in `build/<level>/views`: GDS, LEF, Liberty SS TT FF, netlist, SPEF, mode SDCs, hold-buffer report |
| `make proofs`, `make proofs-long`, `make proofs-bad` | the equivalence proofs of surviving mutants (the gain word's four, 4 to 6 minutes each, in `proofs-long`), and their bad cases |
| `make own-checks` | scan shift and four-state reset simulations, flat timing, insertion and skew, hold-buffer classes, SLVT share, and the floorplan check on the final databases |
| `make pictures`, `make instances`, `make bumps` | layout pictures in `doc/images`, placed instances by kind, and the top's bump feed points in `signoff/cdr_quad.bumps.toml` |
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
buffers held. The top marks its clock trees dont_touch once built, so that
timing repair leaves them as built. The flow's stages time with the flow
SDC; the final stage's mode report times each sign-off mode with its own
SDC, as sign-off does. Where the `signoff` command does not measure, own
scripts stand in (`scripts/netsim`, `scripts/sta`,
`scripts/check_floorplan.tcl`), each with a bad case in CI that it must
fail.

`build/` holds every result and is never committed. Stages are rebuilt
when the content of their inputs changes. A clean build of both levels
takes about 2.5 hours on 15 cores (run 23).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | data path, arithmetic, timing, clocks, resets, floorplan, clock trees |
| `doc/interface.rst` | ports, registers, register port protocol, collisions and resets |
| `doc/design_review.rst` | review findings, the test or run that covers each, and its state at the release run |
| `doc/integration.rst` | clocks, resets, pins, port budgets, power feed, test, views and open items for chip integration |
| `doc/release_notes.rst` | contents, figures and open items of release 1.1, and release 1.0 as history |
| `runs/` | the run table and a record of each run that decided something |
