# ----------------------------------------------------------------------
# pnr.mk                  physical stages of both levels
# ----------------------------------------------------------------------

.PHONY: floorplan place cts route clock-eco final gds views views-cdr_lane views-cdr_quad abstract bumps pictures instances FORCE
.PHONY: check-floorplan check-floorplan-bad check-sdc-bad clock-eco-bad

PNR_DIR     := flow/pnr

# Every stage runs on the same number of threads, whatever THREADS the
# caller gives, so that a stage repeats exactly.
FLOW_THREADS := 8
PLATFORM    := $(FLOW_HOME)/platforms/asap7
CORNERS     := SS TT FF

LANE_VIEWS  := build/cdr_lane/views
LANE_LEF    := $(LANE_VIEWS)/cdr_lane.lef
LANE_LIBS   := $(foreach corner,$(CORNERS),$(LANE_VIEWS)/cdr_lane_$(corner).lib)

# ======================================================================
# Content stamps of the stages
# ======================================================================

# A stage depends on the stamp of its inputs: the previous checkpoint,
# the scripts it sources and the SDC. The stamp is checked on every run
# and rewritten only when that content changes, so a stage is redone on a
# change of content, never of date alone.
define stage_stamp
$(STAMPS)/$(1): $(2) FORCE
	@$$(call stamp_script,$(1),$(2),$(3))
endef

FORCE:

pnr = $(addprefix $(PNR_DIR)/,$(1))
COMMON = $(call pnr,platform.tcl checks.tcl rc.tcl $(1).settings.tcl) constraints/$(1).sdc
LEVEL_VIEWS = $(if $(filter cdr_quad,$(1)),$(LANE_LEF) $(LANE_LIBS))

stage_inputs.floorplan = build/$(1)/1_synth.v $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,floorplan.tcl netlist_query.tcl scan_swap.tcl $(1).outline.tcl $(1).pins.tcl $(1).grid.tcl)
stage_inputs.place = build/$(1)/2_floorplan.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,place.tcl netlist_query.tcl place_reports.tcl scan_procs.tcl \
    $(if $(filter cdr_quad,$(1)),cdr_quad.scan.tcl,scan_stitch.tcl)) \
    $(if $(filter cdr_quad,$(1)),build/cdr_lane/reports/scan_chains.rpt)
stage_inputs.cts   = build/$(1)/3_place.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,cts.tcl level_views.tcl stage_reports.tcl $(1).clock.tcl)
stage_inputs.hold  = build/$(1)/4_cts.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,hold.tcl level_views.tcl stage_reports.tcl)
stage_inputs.route = build/$(1)/4_hold.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,route.tcl level_views.tcl stage_reports.tcl)
stage_inputs.clock_eco = build/$(1)/5_route.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,balance.tcl latency.tcl extract.tcl level_views.tcl $(1).clock.tcl) constraints/$(1).func.sdc \
    $(addprefix $(LANE_VIEWS)/,cdr_lane.v cdr_lane_SS.spef cdr_lane.func.sdc) constraints/cdr_lane.sdc
stage_inputs.eco   = build/$(1)/$(call eco_source,$(1)).odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(if $(filter cdr_quad,$(1)),$(call pnr,corners.tcl extract.tcl electrical.tcl level_views.tcl) \
      constraints/$(1).func.sdc constraints/$(1).shift.sdc, \
      $(call pnr,eco.tcl extract.tcl level_views.tcl stage_reports.tcl) constraints/$(1).func.sdc)
stage_inputs.final = build/$(1)/5_eco.odb $(call COMMON,$(1)) $(LEVEL_VIEWS) \
    $(call pnr,final.tcl level_views.tcl stage_reports.tcl)

# The top's ECO starts from its clock ECO, the partition's from its route.
eco_source = $(if $(filter cdr_quad,$(1)),5_clock_eco,5_route)

STAGES := floorplan place cts hold route eco final
$(foreach level,cdr_lane cdr_quad,$(foreach stage,$(STAGES),\
  $(eval $(call stage_stamp,$(level).$(stage),$(call stage_inputs.$(stage),$(level)),$(FLOW_THREADS)))))
$(eval $(call stage_stamp,cdr_quad.clock_eco,$(call stage_inputs.clock_eco,cdr_quad),$(FLOW_THREADS)))

# Every stage runs in its own OpenROAD session, with run time and peak
# memory kept beside its log. $(3) is the session's corner, $(4) more
# environment.
define run_stage
mkdir -p build/$(1)/logs build/$(1)/reports
DESIGN=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/1_synth.v SDC=constraints/$(1).sdc \
THREADS=$(FLOW_THREADS) CORNER=$(3) LANE_VIEWS=$(LANE_VIEWS) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_VIEWS)/cdr_lane_SS.lib \
QT_QPA_PLATFORM=offscreen $(4) \
  /usr/bin/time -v -o build/$(1)/logs/$(2).time \
  openroad -no_init -no_splash -exit $(PNR_DIR)/$(firstword $(subst _, ,$(2))).tcl > build/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
grep -E 'Elapsed|Maximum resident' build/$(1)/logs/$(2).time
endef

# ======================================================================
# Stages of one level
# ======================================================================

define level_rules
build/$(1)/2_floorplan.odb: $(STAMPS)/$(1).floorplan
	$$(call run_stage,$(1),floorplan,SS)

build/$(1)/3_place.odb: $(STAMPS)/$(1).place
	$$(call run_stage,$(1),place,SS)
	cat build/$(1)/reports/place_summary.rpt

build/$(1)/4_cts.odb: $(STAMPS)/$(1).cts
	$$(call run_stage,$(1),cts,SS)
	cat build/$(1)/reports/cts_summary.rpt

# Hold is repaired one corner a session, FF first.
build/$(1)/4_hold.odb: $(STAMPS)/$(1).hold
	$$(call run_stage,$(1),hold_FF,FF,INPUT_DB=build/$(1)/4_cts.odb OUTPUT_DB=build/$(1)/4_hold_FF.odb)
	$$(call run_stage,$(1),hold_SS,SS,INPUT_DB=build/$(1)/4_hold_FF.odb OUTPUT_DB=$$@)
	cat build/$(1)/reports/hold_summary_SS.rpt

build/$(1)/5_route.odb: $(STAMPS)/$(1).route
	$$(call run_stage,$(1),route,SS)
	cat build/$(1)/reports/route_summary.rpt

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v &: $(STAMPS)/$(1).final
	$$(call run_stage,$(1),final,SS)
	cat build/$(1)/reports/final_summary_SS.rpt

# Cells and macros are read where they lie. The layer tech's LEF paths
# count from the DEF's folder.
build/$(1)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(if $(filter cdr_quad,$(1)),$(LANE_LEF)) \
	  --reference-dir build/$(1)

build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/klayout.lyt $(if $(filter cdr_quad,$(1)),build/cdr_lane/6_final.gds)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) $(if $(filter cdr_quad,$(1)),build/cdr_lane/6_final.gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/gds.log; exit 1; }
	! grep -E 'ERROR|\[ERROR' build/$(1)/logs/gds.log
endef

$(eval $(call level_rules,cdr_lane))
$(eval $(call level_rules,cdr_quad))

# ======================================================================
# Final layout in each sign-off mode
# ======================================================================

# The final stage's reports use the flow SDC, whose port delays take
# other reference pins than the sign-off modes. Each mode is timed again
# at each corner with its own SDC on the final extraction, one session
# each (final_modes.tcl), and final_modes.rpt gathers the worst path of
# each class of check for reading beside sign-off's.
FINAL_MODES := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))

define final_mode_rules
build/$(1)/reports/final_mode_%.rpt: build/$(1)/6_final.odb $(call pnr,final_modes.tcl platform.tcl checks.tcl level_views.tcl) \
    constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc $(LEVEL_VIEWS)
	mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(1) BUILD_DIR=build/$(1) THREADS=2 MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  LANE_VIEWS=$(LANE_VIEWS) REPORT=$$@.tmp \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/final_modes.tcl > build/$(1)/logs/final_mode_$$*.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/final_mode_$$*.log; exit 1; }
	mv $$@.tmp $$@

build/$(1)/reports/final_modes.rpt: $(foreach session,$(FINAL_MODES),build/$(1)/reports/final_mode_$(session).rpt)
	{ grep -h -m1 '^mode ' $$<; grep -h -E '^(func|shift) ' $$^; } > $$@
	test $$$$(grep -c -E '^(func|shift) ' $$@) -eq $$$$((6 * $(words $(FINAL_MODES))))
	cat $$@
endef

$(eval $(call final_mode_rules,cdr_lane))
$(eval $(call final_mode_rules,cdr_quad))

# ======================================================================
# ECO on the routed database
# ======================================================================

# The partition's ECO repairs hold on extracted parasitics, one corner a
# session: at FF against the sign-off func SDC, where ports are timed on
# their own clock, and at SS against the flow SDC.
build/cdr_lane/5_eco.odb: $(STAMPS)/cdr_lane.eco
	$(call run_stage,cdr_lane,extract_route,SS,INPUT_DB=build/cdr_lane/5_route.odb SPEF=build/cdr_lane/5_route.spef)
	$(call run_stage,cdr_lane,eco_FF,FF,INPUT_DB=build/cdr_lane/5_route.odb SPEF=build/cdr_lane/5_route.spef OUTPUT_DB=build/cdr_lane/5_eco_FF.odb SDC=constraints/cdr_lane.func.sdc)
	$(call run_stage,cdr_lane,extract_eco,SS,INPUT_DB=build/cdr_lane/5_eco_FF.odb SPEF=build/cdr_lane/5_eco_FF.spef)
	$(call run_stage,cdr_lane,eco_SS,SS,INPUT_DB=build/cdr_lane/5_eco_FF.odb SPEF=build/cdr_lane/5_eco_FF.spef OUTPUT_DB=$@)
	cat build/cdr_lane/reports/eco_before_FF.rpt build/cdr_lane/reports/eco_before_SS.rpt

# The top's ECO starts from the clock ECO's database and extraction. Slew,
# capacitance and setup are repaired first at SS, then hold twice with SS
# and FF loaded together, in the func and then in the shift mode, so that
# no delay that mends hold at FF breaks setup at SS in either mode. An
# electrical pass mends the nets that the hold buffers loaded, and a last
# pass swaps delay cells on paths that still miss setup for smaller ones.
QUAD_ECO := build/cdr_quad/5_eco

build/cdr_quad/5_eco.odb: $(STAMPS)/cdr_quad.eco
	$(call run_stage,cdr_quad,electrical_SS,SS,PASS=repair INPUT_DB=$(QUAD_CLOCK_ECO).odb SPEF=$(QUAD_CLOCK_ECO).spef OUTPUT_DB=$(QUAD_ECO)_EL.odb)
	$(call run_stage,cdr_quad,extract_electrical,SS,INPUT_DB=$(QUAD_ECO)_EL.odb SPEF=$(QUAD_ECO)_EL.spef)
	$(call run_stage,cdr_quad,corners_func,SS,PASS=func SDC=constraints/cdr_quad.func.sdc INPUT_DB=$(QUAD_ECO)_EL.odb SPEF=$(QUAD_ECO)_EL.spef OUTPUT_DB=$(QUAD_ECO)_func.odb)
	$(call run_stage,cdr_quad,extract_func,SS,INPUT_DB=$(QUAD_ECO)_func.odb SPEF=$(QUAD_ECO)_func.spef)
	$(call run_stage,cdr_quad,corners_shift,SS,PASS=shift SDC=constraints/cdr_quad.shift.sdc INPUT_DB=$(QUAD_ECO)_func.odb SPEF=$(QUAD_ECO)_func.spef OUTPUT_DB=$(QUAD_ECO)_shift.odb)
	$(call run_stage,cdr_quad,extract_shift,SS,INPUT_DB=$(QUAD_ECO)_shift.odb SPEF=$(QUAD_ECO)_shift.spef)
	$(call run_stage,cdr_quad,electrical_final,SS,PASS=final INPUT_DB=$(QUAD_ECO)_shift.odb SPEF=$(QUAD_ECO)_shift.spef OUTPUT_DB=$(QUAD_ECO)_final.odb)
	$(call run_stage,cdr_quad,extract_final,SS,INPUT_DB=$(QUAD_ECO)_final.odb SPEF=$(QUAD_ECO)_final.spef)
	$(call run_stage,cdr_quad,corners_setup,SS,PASS=setup SDC=constraints/cdr_quad.func.sdc INPUT_DB=$(QUAD_ECO)_final.odb SPEF=$(QUAD_ECO)_final.spef OUTPUT_DB=$@)
	cat build/cdr_quad/reports/electrical_repair_summary.rpt build/cdr_quad/reports/hold_func_before.rpt \
	  build/cdr_quad/reports/hold_shift_before.rpt build/cdr_quad/reports/electrical_final_summary.rpt \
	  build/cdr_quad/reports/hold_setup_before.rpt

# ======================================================================
# Clock ECO of the top's lane-register trees
# ======================================================================

# After detailed route, each lane's top registers are brought to the mean
# of its partition's registers, flat at SS on extracted parasitics, by
# delay at the root of their tree and ECO routing (balance.tcl). Clones
# that the tree stage left under names with a slash are renamed first,
# since a SPEF read drops their pins. A second round runs on the new
# extraction. A register still outside the window
# after it is reported in clock_eco.rpt and judged by the insertion and
# skew script.
QUAD_CLOCK_ECO := build/cdr_quad/5_clock_eco
BALANCE_ENV    := SDC=constraints/cdr_quad.func.sdc PARTITION_LATENCY=build/cdr_quad/reports/clock_eco_partition.rpt

$(QUAD_CLOCK_ECO).odb: $(STAMPS)/cdr_quad.clock_eco
	$(call run_stage,cdr_quad,latency_lane,SS,REPORT=build/cdr_quad/reports/clock_eco_partition.rpt)
	$(call run_stage,cdr_quad,balance_names,SS,$(BALANCE_ENV) ROUND=names INPUT_DB=build/cdr_quad/5_route.odb OUTPUT_DB=$(QUAD_CLOCK_ECO)_0.odb)
	$(call run_stage,cdr_quad,extract_route,SS,INPUT_DB=$(QUAD_CLOCK_ECO)_0.odb SPEF=build/cdr_quad/5_route.spef)
	$(call run_stage,cdr_quad,balance_1,SS,$(BALANCE_ENV) ROUND=1 INPUT_DB=$(QUAD_CLOCK_ECO)_0.odb SPEF=build/cdr_quad/5_route.spef OUTPUT_DB=$(QUAD_CLOCK_ECO)_1.odb)
	$(call run_stage,cdr_quad,extract_balance_1,SS,INPUT_DB=$(QUAD_CLOCK_ECO)_1.odb SPEF=$(QUAD_CLOCK_ECO)_1.spef)
	$(call run_stage,cdr_quad,balance_2,SS,$(BALANCE_ENV) ROUND=2 INPUT_DB=$(QUAD_CLOCK_ECO)_1.odb SPEF=$(QUAD_CLOCK_ECO)_1.spef OUTPUT_DB=$(QUAD_CLOCK_ECO)_2.odb)
	$(call run_stage,cdr_quad,extract_balance_2,SS,INPUT_DB=$(QUAD_CLOCK_ECO)_2.odb SPEF=$(QUAD_CLOCK_ECO).spef)
	$(call run_stage,cdr_quad,balance_check,SS,$(BALANCE_ENV) ROUND=check INPUT_DB=$(QUAD_CLOCK_ECO)_2.odb SPEF=$(QUAD_CLOCK_ECO).spef)
	cp $(QUAD_CLOCK_ECO)_2.odb $@
	cat build/cdr_quad/reports/clock_eco.rpt

# Must report FAIL on the window: the bad partition figures lie 300 ps
# later than the routed top's lane registers can reach. Only the check
# round runs here, so the earlier rounds' figures are missing and the
# script also stops on them after writing its report; the target asks
# for the window's FAIL lines in that report, whatever the exit status.
CLOCK_ECO_BAD := build/cdr_quad/clock_eco_bad

clock-eco-bad: build/cdr_quad/5_route.odb
	mkdir -p $(CLOCK_ECO_BAD)/logs $(CLOCK_ECO_BAD)/reports
	DESIGN=cdr_quad THREADS=$(FLOW_THREADS) CORNER=SS LANE_VIEWS=$(LANE_VIEWS) INPUT_DB=$< SPEF=$(CLOCK_ECO_BAD)/5_route.spef \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/extract.tcl > $(CLOCK_ECO_BAD)/logs/extract.log 2>&1
	status=0; DESIGN=cdr_quad BUILD_DIR=$(CLOCK_ECO_BAD) THREADS=$(FLOW_THREADS) CORNER=SS LANE_VIEWS=$(LANE_VIEWS) \
	  SDC=constraints/cdr_quad.func.sdc PARTITION_LATENCY=tests/cases/clock_eco_bad/partition_latency.rpt \
	  ROUND=check INPUT_DB=$< SPEF=$(CLOCK_ECO_BAD)/5_route.spef \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/balance.tcl > $(CLOCK_ECO_BAD)/logs/balance_check.log 2>&1 || status=$$?; \
	  grep -A6 'CLOCK ECO' $(CLOCK_ECO_BAD)/logs/balance_check.log; \
	  echo "check round exit status $$status"; grep -q '^CLOCK ECO FAIL' $(CLOCK_ECO_BAD)/reports/clock_eco.rpt \
	    && grep -q 'top registers outside' $(CLOCK_ECO_BAD)/reports/clock_eco.rpt

# ======================================================================
# Hand-off views of both levels
# ======================================================================

# Each level's views lie in build/LEVEL/views. The target abstract builds
# the partition's views that the top's stages and flat timing read, and
# views builds every view of both levels.
view_files = $(addprefix build/$(1)/views/$(1),.lef .v .gds .sdc .func.sdc .shift.sdc _hold_buffers.rpt \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

LANE_HANDOFF := $(LANE_VIEWS)/cdr_lane.v $(foreach corner,$(CORNERS),$(LANE_VIEWS)/cdr_lane_$(corner).spef) \
                $(LANE_VIEWS)/cdr_lane.sdc $(LANE_VIEWS)/cdr_lane.func.sdc $(LANE_VIEWS)/cdr_lane.shift.sdc

# write_timing_model writes no arc for a path launched or captured on
# hclk, the clock generated behind the divider's gate (scan_out[0] to [3]
# had none). For the timing views the hclk registers are left on lclk,
# which reaches them through the gate with the same delays.
define view_rules
build/$(1)/abstract.sdc: constraints/$(1).sdc
	grep -v '^ *set_driving_cell' $$< \
	  | sed -e '/create_generated_clock -name hclk/,/set_clock_uncertainty -hold .*hclk/d' \
	        -e 's/-group {lclk hclk}/-group {lclk}/' > $$@
	! grep -n 'hclk\]\|-name hclk\|lclk hclk' $$@

build/$(1)/views/$(1).lef: build/$(1)/6_final.odb $(PNR_DIR)/abstract_lef.tcl
	mkdir -p build/$(1)/views build/$(1)/logs
	DESIGN=$(1) BUILD_DIR=build/$(1) THREADS=$(FLOW_THREADS) VIEWS_DIR=build/$(1)/views \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/abstract_lef.tcl > build/$(1)/logs/abstract_lef.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/abstract_lef.log; exit 1; }

# The timing views are written from the flow SDC without its driving
# cells, one corner a session, from the final layout and its parasitics.
# The top reads the partition's views of the same corner.
build/$(1)/views/$(1)_%.lib: build/$(1)/6_final.odb build/$(1)/abstract.sdc $(call pnr,abstract_lib.tcl level_views.tcl) \
    $(if $(filter cdr_quad,$(1)),$(LANE_LEF) $(LANE_VIEWS)/cdr_lane_%.lib)
	mkdir -p build/$(1)/views build/$(1)/logs
	DESIGN=$(1) BUILD_DIR=build/$(1) THREADS=$(FLOW_THREADS) CORNER=$$* SDC=build/$(1)/abstract.sdc \
	  VIEWS_DIR=build/$(1)/views LANE_VIEWS=$(LANE_VIEWS) \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/abstract_lib.tcl > build/$(1)/logs/abstract_$$*.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/abstract_$$*.log; exit 1; }

build/$(1)/views/$(1).v: build/$(1)/6_final.v
	mkdir -p build/$(1)/views
	cp $$< $$@

build/$(1)/views/$(1)_%.spef: build/$(1)/6_final.odb
	mkdir -p build/$(1)/views
	cp build/$(1)/6_final_$$*.spef $$@

build/$(1)/views/$(1).gds: build/$(1)/6_final.gds
	mkdir -p build/$(1)/views
	cp $$< $$@

# A mode file sources the level's SDC from the checkout. Its copy holds
# that file in place of the source line, so that it reads on its own.
build/$(1)/views/$(1)%sdc: constraints/$(1)%sdc constraints/$(1).sdc
	mkdir -p build/$(1)/views
	sed -e '\|^source constraints/$(1).sdc|{r constraints/$(1).sdc' -e 'd;}' $$< > $$@
	! grep -n '^source constraints/' $$@

# The hold-buffer report goes with the views whatever its verdict, which
# the hold-buffers check judges. A run that writes no verdict fails.
build/$(1)/views/$(1)_hold_buffers.rpt: build/$(1)/6_final.odb constraints/$(1).sdc scripts/sta/hold_buffers.tcl \
    $(if $(filter cdr_quad,$(1)),$(LANE_VIEWS)/cdr_lane_FF.lib)
	mkdir -p build/$(1)/views build/$(1)/logs
	rm -f $$@
	CORNER=FF ODB=build/$(1)/6_final.odb SPEF=build/$(1)/6_final_FF.spef SDC=constraints/$(1).sdc \
	  LANE_LIB=$(if $(filter cdr_quad,$(1)),$(LANE_VIEWS)/cdr_lane_FF.lib) REPORT=$$@ \
	  openroad -no_init -no_splash -exit scripts/sta/hold_buffers.tcl > build/$(1)/logs/views_hold_buffers.log 2>&1 || true
	grep -E '^HOLD BUFFERS $(1) (PASS|FAIL)$$$$' $$@ \
	  || { tail -n 20 build/$(1)/logs/views_hold_buffers.log; exit 1; }

views-$(1): $(call view_files,$(1))
endef

$(eval $(call view_rules,cdr_lane))
$(eval $(call view_rules,cdr_quad))

abstract: $(LANE_LEF) $(LANE_LIBS) $(LANE_HANDOFF)
views: abstract views-cdr_lane views-cdr_quad

build/cdr_lane/reports/scan_chains.rpt: build/cdr_lane/3_place.odb
	test -f $@

floorplan: build/$(DESIGN)/2_floorplan.odb
place: build/$(DESIGN)/3_place.odb
cts: build/$(DESIGN)/4_cts.odb
route: build/$(DESIGN)/5_route.odb
clock-eco: $(QUAD_CLOCK_ECO).odb
final: build/$(DESIGN)/6_final.odb build/$(DESIGN)/reports/final_modes.rpt
gds: build/$(DESIGN)/6_final.gds

# ======================================================================
# Floorplan check of CI
# ======================================================================

FLOORPLAN_CHECK := scripts/check_floorplan.tcl
SDC_CHECK       := scripts/check_sdc.tcl

check-floorplan: check-floorplan-cdr_lane check-floorplan-cdr_quad

check-floorplan-%: build/%/3_place.odb
	DESIGN=$* ODB=$< openroad -no_init -no_splash -exit $(FLOORPLAN_CHECK)

# Must fail: a small placed design that breaks the orientation, pin side,
# channel and layer rules.
check-floorplan-bad:
	! DESIGN=cdr_quad DEF=tests/cases/floorplan_bad/cdr_quad_bad.def \
	  openroad -no_init -no_splash -exit $(FLOORPLAN_CHECK)

# Must fail on the SDC read, not later: the bad SDC names a port that the
# lane does not have.
check-sdc-bad: build/cdr_lane/1_synth.v
	status=0; DESIGN=cdr_lane SDC=tests/cases/floorplan_bad/cdr_lane_unmatched.sdc \
	  openroad -no_init -no_splash -exit $(SDC_CHECK) > build/cdr_lane/logs/check_sdc_bad.log 2>&1 || status=$$?; \
	  grep -A3 'FLOW ERROR' build/cdr_lane/logs/check_sdc_bad.log; \
	  test $$status -ne 0 && grep -q 'SDC warnings' build/cdr_lane/logs/check_sdc_bad.log

# ======================================================================
# Supply bumps of the top
# ======================================================================

# The bump feed points for the IR check follow the top's M9 straps, and
# are committed in signoff/cdr_quad.bumps.toml.
bumps: build/cdr_quad/6_final.def
	python3 scripts/bumps.py $< --output signoff/cdr_quad.bumps.toml

# ======================================================================
# Instance counts
# ======================================================================

# Placed instances of each final database by kind, against the
# requirements' size estimates (instances.tcl).
build/%/reports/instances.rpt: build/%/6_final.odb $(PNR_DIR)/instances.tcl
	DESIGN=$* BUILD_DIR=build/$* CORNER=SS LANE_VIEWS=$(LANE_VIEWS) REPORT=$@ \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/instances.tcl > build/$*/logs/instances.log 2>&1 \
	  || { tail -n 20 build/$*/logs/instances.log; exit 1; }
	cat $@

instances: build/cdr_lane/reports/instances.rpt build/cdr_quad/reports/instances.rpt

# ======================================================================
# Layout pictures
# ======================================================================

# Committed under doc/images from the final databases.
# OpenROAD draws the picture at 1200 pixels; ImageMagick's convert brings
# it to 1000 pixels and 64 colours, a few hundred kilobytes at most, and
# draws the README's small picture of the top at 640 pixels.
build/%/picture.png: build/%/6_final.odb $(PNR_DIR)/picture.tcl
	DESIGN=$* BUILD_DIR=build/$* CORNER=SS LANE_VIEWS=$(LANE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  IMAGE=$@ openroad -no_init -no_splash -exit $(PNR_DIR)/picture.tcl > build/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 build/$*/logs/picture.log; exit 1; }

doc/images/%_final.png: build/%/picture.png
	convert $< -resize 1000x -colors 64 PNG8:$@
	test $$(stat -c %s $@) -le 400000

doc/images/cdr_quad_small.png: build/cdr_quad/picture.png
	convert $< -resize 640x -colors 64 PNG8:$@

pictures: doc/images/cdr_lane_final.png doc/images/cdr_quad_final.png doc/images/cdr_quad_small.png
