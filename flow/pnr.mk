# ----------------------------------------------------------------------
# pnr.mk                  floorplan, placement and lane abstract
# ----------------------------------------------------------------------

.PHONY: floorplan place abstract check-floorplan check-floorplan-bad check-sdc-bad
.PHONY: cts route

PNR_DIR     := flow/pnr
PNR_SHARED  := $(filter-out $(PNR_DIR)/cdr_% $(PNR_DIR)/abstract_%,$(sort $(wildcard $(PNR_DIR)/*.tcl)))
CORNERS     := SS TT FF

# Scripts of one level: the shared stages and its own settings. A change
# to the top's scripts never rebuilds the partition.
level_scripts = $(PNR_SHARED) $(sort $(wildcard $(PNR_DIR)/$(1).*.tcl))

LANE_VIEWS  := build/cdr_lane/views
LANE_LEF    := $(LANE_VIEWS)/cdr_lane.lef
LANE_LIBS   := $(foreach corner,$(CORNERS),$(LANE_VIEWS)/cdr_lane_$(corner).lib)

# Every stage runs in its own OpenROAD session, with run time and peak
# memory kept beside its log.
define run_stage
mkdir -p build/$(1)/logs build/$(1)/reports
DESIGN=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/1_synth.v SDC=constraints/$(1).sdc \
THREADS=$(THREADS) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_VIEWS)/cdr_lane_SS.lib QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -v -o build/$(1)/logs/$(2).time \
  openroad -no_init -no_splash -exit $(PNR_DIR)/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
grep -E 'Elapsed|Maximum resident' build/$(1)/logs/$(2).time
endef

# ======================================================================
# Lane partition
# ======================================================================

build/cdr_lane/2_floorplan.odb: build/cdr_lane/1_synth.v \
    $(call stamp,cdr_lane.floorplan,$(call level_scripts,cdr_lane) constraints/cdr_lane.sdc,)
	$(call run_stage,cdr_lane,floorplan)

build/cdr_lane/3_place.odb: build/cdr_lane/2_floorplan.odb \
    $(call stamp,cdr_lane.place,$(call level_scripts,cdr_lane) constraints/cdr_lane.sdc,)
	$(call run_stage,cdr_lane,place)
	cat build/cdr_lane/reports/place_summary.rpt

build/cdr_lane/4_cts.odb: build/cdr_lane/3_place.odb \
    $(call stamp,cdr_lane.cts,$(call level_scripts,cdr_lane) constraints/cdr_lane.sdc,)
	$(call run_stage,cdr_lane,cts)
	cat build/cdr_lane/reports/cts_summary.rpt

build/cdr_lane/5_route.odb: build/cdr_lane/4_cts.odb \
    $(call stamp,cdr_lane.route,$(call level_scripts,cdr_lane) constraints/cdr_lane.sdc,)
	$(call run_stage,cdr_lane,route)
	cat build/cdr_lane/reports/route_summary.rpt

# The timing views are written from the flow SDC without its driving
# cells, one corner a session.
build/cdr_lane/abstract.sdc: constraints/cdr_lane.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(LANE_LEF): build/cdr_lane/3_place.odb
	mkdir -p $(LANE_VIEWS)
	DESIGN=cdr_lane BUILD_DIR=build/cdr_lane THREADS=$(THREADS) VIEWS_DIR=$(LANE_VIEWS) \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/abstract_lef.tcl > build/cdr_lane/logs/abstract_lef.log 2>&1

$(LANE_VIEWS)/cdr_lane_%.lib: build/cdr_lane/3_place.odb build/cdr_lane/abstract.sdc
	mkdir -p $(LANE_VIEWS)
	DESIGN=cdr_lane BUILD_DIR=build/cdr_lane THREADS=$(THREADS) CORNER=$* SDC=build/cdr_lane/abstract.sdc VIEWS_DIR=$(LANE_VIEWS) \
	  openroad -no_init -no_splash -exit $(PNR_DIR)/abstract_lib.tcl > build/cdr_lane/logs/abstract_$*.log 2>&1

abstract: $(LANE_LEF) $(LANE_LIBS)

# ======================================================================
# Top
# ======================================================================

build/cdr_quad/2_floorplan.odb: build/cdr_quad/1_synth.v $(LANE_LEF) $(LANE_LIBS) \
    $(call stamp,cdr_quad.floorplan,$(call level_scripts,cdr_quad) constraints/cdr_quad.sdc,)
	$(call run_stage,cdr_quad,floorplan)

build/cdr_quad/3_place.odb: build/cdr_quad/2_floorplan.odb \
    $(call stamp,cdr_quad.place,$(call level_scripts,cdr_quad) constraints/cdr_quad.sdc,)
	$(call run_stage,cdr_quad,place)
	cat build/cdr_quad/reports/place_summary.rpt

floorplan: build/$(DESIGN)/2_floorplan.odb
place: build/$(DESIGN)/3_place.odb
cts: build/$(DESIGN)/4_cts.odb
route: build/$(DESIGN)/5_route.odb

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
