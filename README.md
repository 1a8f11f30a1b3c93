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

![Placed cdr_lane](doc/images/cdr_lane_placed.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
run at full size through global placement of both levels, and the
partition has a first clock tree and a clean route that still misses hold.
GDS and the sign-off run are still to come.

## Targets and results

The figures below come from commit c20d593 (bench, runs 04 and 05) and
commit 16dc923 (run 06), and name the run that gave each. Runs are
described in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Loop latency | at most 20 lclk cycles | 12 on every window | bench, `test=workload` |
| Update interval | one update per 8 lclk cycles | 8 | bench, `test=workload` |
| Setup at placement, cdr_lane (SS) | within 5% of each period | lclk +81.1 ps, hclk +259.8 ps | run 04 |
| Setup at placement, cdr_quad (SS) | within 5% of each period | lclk0..3 -83.5, -52.2, -69.2, -51.9 ps; fclk -505.1 ps; sclk -1,482 ps | run 05 (missed) |
| Setup and hold, both modes, SS and FF | no negative slack at sign-off | partition after route, extracted: setup +3.4 ps (lclk), hold -36.2 ps (SS, sclk) and -24.0 ps (FF, lclk); sign-off not run | run 06 |
| Insertion delay and skew | partition 250 ps lclk, 320 ps hclk; 80 ps within a level | partition at SS: lclk 390.5 ps mean, 65 ps spread; hclk 337.6 ps, 74 ps | run 06 (missed) |
| Hold-buffer area | under 8% of cell area per level | partition 4.3% after the tree (2,585 buffers), not yet by class | run 06 |
| SLVT share | at most 35% of instances | 0% at synthesis, both levels | run 04 |
| Partition utilization | 54% | 47.5% at placement (sized for 54% after tree and repair) | run 04 |
| Channels between partitions | at most 12 um | 10 um | run 05 |
| Routing layers | M2-M6 partition, M2-M7 top | partition routed on M2-M6 with 0 violations; top not routed | run 06 |
| Static IR drop | 3% (0.6% partition, 2.4% top) | not run | -- |
| Scan chains | at most 400 flops, across levels | partition 237, top 276 with 128 lockup latches | run 04, run 05 |
| Coverage | 90% of lines and branches | quad 99.7% lines, 99.7% branches; lane 100%, 100% | signoff coverage, commit f4ba1a7 |
| Partition size (estimate) | about 27,000 instances | 45,201 placed, 44,173 synthesized, at 24 detector positions | run 04 |
| Top own logic (estimate) | about 14,000 instances | 8,858 synthesized cells | run 05 |

## Status

Closed: the specification, interface and review record; the bit-accurate
reference model and error budget; the RTL of both levels at full size; the
self-checking testbench (nine runs, all passing, mutants over the bar at
both levels); the constraints of both modes at both levels; the flow
through global placement of both levels on designed floorplans; CI.

Open, with the reason:

- The partition is 1.67 times its instance estimate. The hclk update
  path, the reciprocal and the lane registers alone hold about 38,500
  cells, so 24 detector positions, the nearest accepted figure, still
  leaves it over (run 04). The shared reciprocal of the plan could not be
  scheduled within the window under the present reacquire rule.
- Top setup at placement misses by up to 9% on the lane clocks and far on
  fclk and sclk (run 05): partition outputs through `lane_bridge` into the
  half-cycle SRAM registers, scan hops from lockup latches into the bus
  pipeline that the flow SDC times as functional crossings, and the
  `scan_en` fan-out into the falling-edge SRAM registers.
- The partition's first route (run 06) misses hold at both corners and
  its tree is over the insertion budget. The top has no tree or route.
- GDS, hand-off views, the sign-off run at both
  levels and the project's own scripts for flat timing, insertion and
  skew, hold-buffer classes and the four-state reset simulation are not
  built yet. RTL freeze is not declared; coverage already runs in CI.
- The testbench drives test_mode at 0 only, so the divider's test-mode
  path is not simulated (a surviving mutant shows it).

## Building

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Python 3 runs the reference model and the
generators.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition through global placement, early sign-off checks of both levels, and the floorplan check |
| `make synth DESIGN=cdr_lane` | synthesis of one level into `build/<level>/1_synth.v` |
| `make build/cdr_lane/3_place.odb` | floorplan, scan and global placement of the partition |
| `make build/cdr_quad/3_place.odb` | the same for the top, on the partition's abstract |
| `python3 model/cdr_model.py --selftest` | self-test of the reference model |
| `python3 model/budget.py` | the error budget of the word widths |

`build/` holds every result and is never committed. Stages are rebuilt
when the content of their inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | data path, arithmetic, timing, clocks, resets, floorplan, clock trees |
| `doc/interface.rst` | ports, registers, register port protocol, collisions and resets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the run table and a record of each run that decided something |
