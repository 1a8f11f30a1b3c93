# ----------------------------------------------------------------------
# netsim.mk               scan shift and reset simulations of netlists
# ----------------------------------------------------------------------

.PHONY: netsim-netlists scan-shift scan-shift-cdr_lane scan-shift-cdr_quad scan-shift-bad
.PHONY: reset-x reset-x-cdr_lane reset-x-cdr_quad reset-x-bad

NETSIM_DIR     := build/netsim
NETSIM_SCRIPTS := scripts/netsim
NETSIM_BAD     := tests/cases/netsim_bad

NETSIM_LANE ?= build/cdr_lane/6_final.v
NETSIM_QUAD ?= build/cdr_quad/6_final.v
NETSIM_LANE_CHAINS ?= build/cdr_lane/reports/scan_chains.rpt
NETSIM_QUAD_CHAINS ?= build/cdr_quad/reports/scan_chains.rpt
NETSIM_RESET_ARGS  ?=

# Cell functions are the same at every corner, so one corner serves.
NETSIM_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
NETSIM_SRAMS   := fakeram_256x64 fakeram7_128x64

# ======================================================================
# Netlists of stage databases
# ======================================================================

# Before the final stage exists the checks run on these, for example
# make scan-shift-cdr_lane NETSIM_LANE=build/netsim/cdr_lane.5_route.v
netsim-netlists:
	mkdir -p $(NETSIM_DIR)
	ODB=build/cdr_lane/5_route.odb NETLIST=$(NETSIM_DIR)/cdr_lane.5_route.v \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(NETSIM_SCRIPTS)/write_netlist.tcl
	ODB=build/cdr_quad/3_place.odb NETLIST=$(NETSIM_DIR)/cdr_quad.3_place.v \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(NETSIM_SCRIPTS)/write_netlist.tcl

# ======================================================================
# Steps shared by the checks
# ======================================================================

# $(call netsim_cells,RUN,NETLISTS)
define netsim_cells
rm -rf $(1) && mkdir -p $(1) && \
python3 $(NETSIM_SCRIPTS)/liberty_cells.py --liberty $(NETSIM_LIBERTY) --netlist $(2) \
  --skip $(NETSIM_SRAMS) --output $(1)/cells.v --pins $(1)/cells.json
endef

# $(call scan_shift,RUN,TOP,CLOCK,NETLISTS,CHAIN REPORT)
define scan_shift
$(call netsim_cells,$(1),$(4)) && \
python3 $(NETSIM_SCRIPTS)/scan_shift.py prepare --netlist $(4) --cells $(1)/cells.json --top $(2) \
  --clock $(3) --chains $(1)/chains.json --patterns $(1)/patterns.txt --harness $(1)/harness.vh && \
iverilog -g2012 -o $(1)/sim.vvp -I $(1) -s scan_shift_tb $(NETSIM_SCRIPTS)/scan_shift_tb.v \
  $(1)/cells.v $(NETSIM_SCRIPTS)/sram_models.v $(4) && \
( cd $(1) && /usr/bin/time -o time.txt -f 'simulation %e s, %M kB' vvp -n sim.vvp > sim.log ) && \
cat $(1)/time.txt && \
python3 $(NETSIM_SCRIPTS)/scan_shift.py check --chains $(1)/chains.json --patterns $(1)/patterns.txt \
  --observed $(1)/observed.txt --report $(5) --output $(1)/scan_shift.rpt
endef

# $(call reset_x,RUN,LEVEL,NETLISTS,PLUSARGS)
define reset_x
$(call netsim_cells,$(1),$(3)) && \
python3 $(NETSIM_SCRIPTS)/clock_sources.py --netlist $(3) --cells $(1)/cells.json --top $(2) \
  --output $(1)/clock_sources.vh && \
iverilog -g2012 -o $(1)/sim.vvp -I $(1) -s reset_x_$(subst cdr_,,$(2))_tb $(NETSIM_SCRIPTS)/reset_x_$(subst cdr_,,$(2))_tb.v \
  $(1)/cells.v $(NETSIM_SCRIPTS)/sram_models.v $(3) && \
( cd $(1) && /usr/bin/time -o time.txt -f 'simulation %e s, %M kB' vvp -n sim.vvp $(4) > sim.log ) ; \
{ grep -v '^X ' $(1)/sim.log; \
  echo "Unknown outputs (samples, first edge):"; \
  awk '/^X / { if (!($$2 in count)) first[$$2] = $$3; count[$$2]++ } \
       END { for (name in count) printf "  %-14s %6d  %s\n", name, count[name], first[name]; \
             if (length(count) == 0) print "  none" }' $(1)/sim.log | sort; \
} > $(1)/reset_x.rpt; \
cat $(1)/reset_x.rpt $(1)/time.txt; \
grep -q '^RESET X PASS' $(1)/sim.log
endef

# ======================================================================
# Scan shift
# ======================================================================

scan-shift: scan-shift-cdr_lane scan-shift-cdr_quad

scan-shift-cdr_lane: $(NETSIM_LANE)
	$(call scan_shift,$(NETSIM_DIR)/scan_shift_cdr_lane,cdr_lane,lclk,$(NETSIM_LANE),$(NETSIM_LANE_CHAINS))

scan-shift-cdr_quad: $(NETSIM_QUAD) $(NETSIM_LANE)
	$(call scan_shift,$(NETSIM_DIR)/scan_shift_cdr_quad,cdr_quad,scan_clk,$(NETSIM_QUAD) $(NETSIM_LANE),$(NETSIM_QUAD_CHAINS))

# Must fail on chain 1, whose middle flop is not clocked in shift, and on
# chain 2, whose report line disagrees with the netlist, while chain 0
# passes.
scan-shift-bad:
	status=0; \
	{ $(call scan_shift,$(NETSIM_DIR)/scan_shift_bad,scan_bad,lclk,$(NETSIM_BAD)/scan_bad.v,$(NETSIM_BAD)/scan_chains.rpt); } \
	  > /dev/null 2>&1 || status=$$?; \
	cat $(NETSIM_DIR)/scan_shift_bad/scan_shift.rpt; \
	test $$status -ne 0 && \
	grep -Eq '^0 .* PASS$$' $(NETSIM_DIR)/scan_shift_bad/scan_shift.rpt && \
	grep -Eq '^1 .* FAIL cycle' $(NETSIM_DIR)/scan_shift_bad/scan_shift.rpt && \
	grep -Eq '^2 .* FAIL flow report gives 4 flops' $(NETSIM_DIR)/scan_shift_bad/scan_shift.rpt

# ======================================================================
# Four-state reset
# ======================================================================

reset-x: reset-x-cdr_lane reset-x-cdr_quad

reset-x-cdr_lane: $(NETSIM_LANE)
	$(call reset_x,$(NETSIM_DIR)/reset_x_cdr_lane,cdr_lane,$(NETSIM_LANE),$(NETSIM_RESET_ARGS))

# The power-on order of the specification: lane resets are released only
# after the register port has been reset.
reset-x-cdr_quad: NETSIM_RESET_ARGS += +lanes_after_register
reset-x-cdr_quad: $(NETSIM_QUAD) $(NETSIM_LANE)
	$(call reset_x,$(NETSIM_DIR)/reset_x_cdr_quad,cdr_quad,$(NETSIM_QUAD) $(NETSIM_LANE),$(NETSIM_RESET_ARGS))

# Must fail on gt_ce alone: it comes from a flop without reset.
reset-x-bad:
	status=0; \
	{ $(call reset_x,$(NETSIM_DIR)/reset_x_bad,cdr_lane,$(NETSIM_BAD)/reset_bad.v,); } \
	  > /dev/null 2>&1 || status=$$?; \
	cat $(NETSIM_DIR)/reset_x_bad/reset_x.rpt; \
	test $$status -ne 0 && \
	grep -q '^RESET X FAIL' $(NETSIM_DIR)/reset_x_bad/reset_x.rpt && \
	test "$$(awk '/^Unknown outputs/ { listed = 1; next } listed { print $$1 }' $(NETSIM_DIR)/reset_x_bad/reset_x.rpt)" = gt_ce
