# ----------------------------------------------------------------------
# Makefile                build, flow and checks of the quad CDR
# ----------------------------------------------------------------------

THREADS ?= 4
DESIGN  ?= cdr_lane
MUTANTS ?= 0

export TMPDIR    := /tmp
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth ci check-bench check-early check-faults clean

all: synth

# ======================================================================
# Content stamps
# ======================================================================

# $(call stamp,NAME,FILES,TEXT) gives build/stamps/NAME, a file that is
# rewritten only when the content of FILES or TEXT changes. A stage that
# depends on it is redone on a change of content, never of date alone.
STAMPS := build/stamps

define stamp_script
mkdir -p $(STAMPS); \
{ printf '%s\n' '$(3)'; for file in $(2); do printf '%s\n' "$$file"; cat "$$file" 2>/dev/null || echo missing; done; } \
  | sha256sum > $(STAMPS)/$(1).new; \
if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi
endef

stamp = $(shell $(call stamp_script,$(1),$(2),$(3)))$(STAMPS)/$(1)

# ======================================================================
# Sources
# ======================================================================

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_FILES := $(call json_files,designs/cdr_lane.json)
QUAD_FILES := $(call json_files,design.json)


# ======================================================================
# Synthesis
# ======================================================================

SYNTH_SCRIPT := flow/synth/synth.tcl
LCLK_PS      := 903

build/cdr_lane/1_synth.v: SYNTH_FILES      = $(LANE_FILES)
build/cdr_lane/1_synth.v: SYNTH_BLACKBOXES =
build/cdr_lane/1_synth.v: $(call stamp,cdr_lane.synth,$(LANE_FILES) $(SYNTH_SCRIPT),$(LCLK_PS))

build/cdr_quad/1_synth.v: SYNTH_FILES      = $(QUAD_FILES)
build/cdr_quad/1_synth.v: SYNTH_BLACKBOXES = cdr_lane
build/cdr_quad/1_synth.v: $(call stamp,cdr_quad.synth,$(QUAD_FILES) $(SYNTH_SCRIPT),$(LCLK_PS))

build/%/1_synth.v:
	mkdir -p build/$*/logs build/$*/reports
	DESIGN=$* OUT_DIR=build/$* CLOCK_PERIOD_PS=$(LCLK_PS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  yosys -q -l build/$*/logs/1_synth.log -c $(SYNTH_SCRIPT) > /dev/null
	cat build/$*/reports/synth_count.txt

synth: build/$(DESIGN)/1_synth.v

# ======================================================================
# Sign-off checks of CI
# ======================================================================

comma := ,
SIGNOFF_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
LEVELS         := cdr_lane cdr_quad

check-bench: $(addprefix check-bench-,$(LEVELS))

check-bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff_ci/$*

check-early: check-early-cdr_lane check-early-cdr_quad

# The partition is judged on its placed database, the top on its netlist.
check-early-cdr_lane: build/cdr_lane/3_place.odb
	signoff run signoff/cdr_lane.toml --early $< -j $(THREADS) --out build/signoff_ci/cdr_lane.early

check-early-cdr_quad: build/cdr_quad/1_synth.v
	signoff run signoff/cdr_quad.toml --early $< -j $(THREADS) --out build/signoff_ci/cdr_quad.early

# Runs every check even after one fails, and fails if any did. Three jobs
# of THREADS cores each keep the checks of both levels and the partition's
# flow side by side.
#
# The faults check copies the project and its build folder, so it runs
# after the others, when nothing is writing to build/.
ci:
	status=0; \
	$(MAKE) -k -j 3 --output-sync=target check-bench-cdr_lane check-bench-cdr_quad \
	  check-early check-floorplan-cdr_lane check-floorplan-bad check-sdc-bad \
	  scan-shift-bad reset-x-bad sta-checks-bad proofs proofs-bad bench-extra || status=1; \
	$(MAKE) check-faults || status=1; \
	exit $$status

# Each [[fault]] of a level planted in a copy of the project, where the
# test that it names must fail. Only the top lists faults, and a run with
# nothing to judge fails.
FAULT_LEVELS := cdr_quad

check-faults: $(addprefix check-faults-,$(FAULT_LEVELS))

check-faults-%:
	signoff run signoff/$*.toml --only faults -j $(THREADS) --out build/signoff_ci/$*.faults

clean:
	rm -rf build/cdr_lane build/cdr_quad build/signoff_ci $(STAMPS)

# ======================================================================
# Extra bench, run directly
# ======================================================================

# The [[extra_bench]] entries of the top's sign-off configuration are run
# by sign-off's coverage and mutants checks, but its faults check takes no
# extra bench into its bench check. This target builds and runs each of
# them with Verilator on the RTL, with the plusargs of the configuration,
# with +period_ns of the design's first clock added last as sign-off
# does, and fails unless every run prints BENCH PASS and no BENCH FAIL. The
# faults check of signoff/cdr_quad.toml plants its faults under it.
EXTRA_DIR    := build/bench_extra
EXTRA_CONFIG := signoff/cdr_quad.toml
EXTRA_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
EXTRA_CELLS  := tests/bench/cells.v sim/fakeram7_128x64.v sim/fakeram_256x64.v
EXTRA_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

# One line per bench: TOP FILES... ; then one line per run: TOP PLUSARGS
extra_benches = python3 -c 'import sys, tomllib; \
  [print(b["top"], " ".join(b["files"])) for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", [])]' $(EXTRA_CONFIG)
extra_runs = python3 -c 'import sys, tomllib; \
  [print(b["top"], p) for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) for p in b["plusargs"]]' $(EXTRA_CONFIG)

.PHONY: bench-extra

bench-extra:
	rm -rf $(EXTRA_DIR) && mkdir -p $(EXTRA_DIR)
	test -n "$$($(extra_benches))" || { echo "bench-extra: no [[extra_bench]] in $(EXTRA_CONFIG)"; exit 1; }
	$(extra_benches) | while read -r top files; do \
	  verilator $(EXTRA_FLAGS) -j $(THREADS) --Mdir $(EXTRA_DIR)/$$top --top-module $$top -o bench \
	    $(EXTRA_CELLS) $(QUAD_FILES) $$files > $(EXTRA_DIR)/$$top.build.log 2>&1 \
	    || { tail -n 30 $(EXTRA_DIR)/$$top.build.log; exit 1; }; \
	done
	status=0; $(extra_runs) | { while read -r top plusargs; do \
	  log=$(EXTRA_DIR)/$$top.$$(echo $$plusargs | tr -c 'A-Za-z0-9=+.\n' _).log; \
	  timeout 300 $(EXTRA_DIR)/$$top/bench $$plusargs +period_ns=$(EXTRA_PERIOD) > $$log 2>&1 || true; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$top $$plusargs"; \
	  else \
	    grep 'BENCH FAIL' $$log | head -n 5; echo "FAIL $$top $$plusargs ($$log)"; status=1; \
	  fi; \
	done; exit $$status; }

# ======================================================================
# Proofs of equivalent mutants
# ======================================================================

# Each proof holds a module against a mutant of it that no port can show
# once the lane has been reset. The bad cases are mutants that do differ,
# and the same proof must find each of them.
PROOF_DIR := build/proofs

.PHONY: proofs proofs-bad

# $(call proof,PROOF,RTL,SED,TASK) runs tests/proofs/PROOF.sby on the RTL
# file as SED changes it.
proof = mkdir -p $(PROOF_DIR)/mutants && \
  sed -f $(3) $(2) > $(PROOF_DIR)/mutants/$(basename $(notdir $(2)))_$(4).sv && \
  (cd tests/proofs && sby -f -d ../../$(PROOF_DIR)/$(1)_$(4) $(1).sby $(4) > /dev/null) && \
  cat $(PROOF_DIR)/$(1)_$(4)/status

# The proofs run side by side, four at a time, each on one core. The
# gain word's four proofs take 3 to 13 minutes each and one ran past 15
# minutes on a loaded machine, so they stand apart from the test command
# as proofs-long. Their bad case stays in proofs-bad.
PROOF_RUNS := afe_load sram_clock k_load recip_valid
PROOF_LONG := gain_clear-phase gain_clear-freq gain_clear-base gain_clear-tap
PROOF_BAD  := afe_load sram_clock k_load recip_valid gain_clear

.PHONY: proofs-long $(addprefix proof-,$(PROOF_RUNS) $(PROOF_LONG)) $(addprefix proof-bad-,$(PROOF_BAD))

proofs:
	$(MAKE) -j 4 --output-sync=target $(addprefix proof-,$(PROOF_RUNS))

proofs-long:
	$(MAKE) -j 4 --output-sync=target $(addprefix proof-,$(PROOF_LONG))

proof-afe_load:
	$(call proof,afe_load,rtl/lane/afe_out.sv,tests/proofs/afe_out.sed,mutant)
proof-sram_clock:
	$(call proof,sram_clock,rtl/top/sram_gain.sv,tests/proofs/sram_gain.sed,mutant)
proof-k_load:
	$(call proof,k_load,rtl/lane/kalman_update.sv,tests/proofs/kalman_update.sed,mutant)
proof-recip_valid:
	$(call proof,recip_valid,rtl/lane/recip_pq.sv,tests/proofs/recip_pq.sed,mutant)

# One task a gain: the four together did not finish in 15 minutes.
$(addprefix proof-gain_clear-,phase freq base tap): proof-gain_clear-%:
	$(call proof,gain_clear,rtl/lane/gain_sched.sv,tests/proofs/gain_sched.sed,$*)

# Must end in FAIL with a counterexample, never in an error or a time-out.
proofs-bad:
	$(MAKE) -j 4 --output-sync=target $(addprefix proof-bad-,$(PROOF_BAD))

# $(call proof_bad,PROOF,RTL,SED) passes only if the proof fails.
proof_bad = status=0; { $(call proof,$(1),$(2),$(3),bad); } || status=$$?; \
  test $$status -ne 0 && grep -q '^FAIL' $(PROOF_DIR)/$(1)_bad/status

proof-bad-afe_load:
	$(call proof_bad,afe_load,rtl/lane/afe_out.sv,tests/cases/proofs_bad/afe_out.sed)
proof-bad-sram_clock:
	$(call proof_bad,sram_clock,rtl/top/sram_gain.sv,tests/cases/proofs_bad/sram_gain.sed)
proof-bad-k_load:
	$(call proof_bad,k_load,rtl/lane/kalman_update.sv,tests/cases/proofs_bad/kalman_update.sed)
proof-bad-recip_valid:
	$(call proof_bad,recip_valid,rtl/lane/recip_pq.sv,tests/cases/proofs_bad/recip_pq.sed)
proof-bad-gain_clear:
	$(call proof_bad,gain_clear,rtl/lane/gain_sched.sv,tests/cases/proofs_bad/gain_sched.sed)

# ======================================================================
# Physical stages and own checks
# ======================================================================

-include flow/pnr.mk
-include flow/netsim.mk
-include flow/sta.mk

# ======================================================================
# Sign-off of both levels
# ======================================================================

# Every level is built from its netlist to GDS, the partition first, and
# judged whole by the sign-off command and by the own checks. The top's
# stages need only the partition's views, so the partition's sign-off runs
# beside the top's build, and the own checks beside the top's sign-off,
# three jobs at a time (the flow's stages on FLOW_THREADS cores, each
# sign-off on THREADS). A level that fails sign-off does not stop the
# other checks, and the target fails if any did.
#
# RELEASE=1 passes --release to both sign-off runs, so that the release
# bars are judged in the same run: make signoff RELEASE=1 THREADS=6.
RELEASE ?= 0
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

.PHONY: signoff signoff-cdr_lane signoff-cdr_quad own-checks own-checks-built

signoff-cdr_lane: build/cdr_lane/6_final.gds build/cdr_lane/6_final.odb build/cdr_lane/1_synth.v \
    build/cdr_lane/reports/final_modes.rpt
	signoff run signoff/cdr_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cdr_lane

signoff-cdr_quad: build/cdr_quad/6_final.gds build/cdr_quad/6_final.odb build/cdr_quad/1_synth.v abstract \
    build/cdr_quad/reports/final_modes.rpt
	signoff run signoff/cdr_quad.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cdr_quad

# What the sign-off command does not measure: scan shift through every
# chain, the four-state reset simulation, flat timing, insertion and skew,
# hold-buffer classes, SLVT share, and utilization, channels and chains.
own-checks:
	$(MAKE) -k scan-shift reset-x sta-checks

# The own checks once both levels and the partition's views are built.
own-checks-built: build/cdr_lane/6_final.odb build/cdr_quad/6_final.odb abstract
	$(MAKE) -k -j 1 own-checks

signoff:
	$(MAKE) -k -j 3 signoff-cdr_lane signoff-cdr_quad own-checks-built views
