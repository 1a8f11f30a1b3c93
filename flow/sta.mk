# ----------------------------------------------------------------------
# sta.mk                  flat timing and physical checks
# ----------------------------------------------------------------------

.PHONY: sta-checks sta-checks-bad sta-interim
.PHONY: flat-timing insertion-skew hold-buffers slvt-share floorplan-final
.PHONY: flat-timing-bad insertion-skew-bad hold-buffers-bad slvt-share-bad

STA_DIR     := build/sta
STA_SCRIPTS := scripts/sta
STA_BAD     := tests/cases/sta_bad
STA_FLOORPLAN_CHECK := scripts/check_floorplan.tcl
STA_RUN      = sta -no_init -no_splash -exit
OPENROAD_RUN = openroad -no_init -no_splash -exit

# ======================================================================
# Inputs
# ======================================================================

# A % in a parasitics or view name stands for the corner.
STA_LANE_NETLIST ?= build/cdr_lane/6_final.v
STA_QUAD_NETLIST ?= build/cdr_quad/6_final.v
STA_LANE_SPEF    ?= build/cdr_lane/6_final_%.spef
STA_QUAD_SPEF    ?= build/cdr_quad/6_final_%.spef
STA_LANE_ODB     ?= build/cdr_lane/6_final.odb
STA_QUAD_ODB     ?= build/cdr_quad/6_final.odb
STA_LANE_LIB     ?= build/cdr_lane/views/cdr_lane_%.lib
STA_PARTITIONS   ?= u_lane0 u_lane1 u_lane2 u_lane3
STA_HCLK_PIN     ?= u_hclk_div/u_gate/GCLK

# STA_NO_TOP_SPEF = 1 times the top without parasitics, for development
# on a placed top only. Its reports read INCOMPLETE and the target fails.
STA_NO_TOP_SPEF  ?= 0

# STA_INTERIM = 1 runs every check on the netlists and SPEF that
# sta-interim writes from the routed partition and the placed top.
STA_INTERIM ?= 0
ifeq ($(STA_INTERIM),1)
STA_LANE_NETLIST := $(STA_DIR)/interim/cdr_lane.v
STA_QUAD_NETLIST := $(STA_DIR)/interim/cdr_quad.v
STA_LANE_SPEF    := $(STA_DIR)/interim/cdr_lane.spef
STA_LANE_ODB     := build/cdr_lane/5_route.odb
STA_QUAD_ODB     := build/cdr_quad/3_place.odb
STA_NO_TOP_SPEF  := 1
endif

corner_of = $(subst %,$(1),$(2))

sta-interim:
	mkdir -p $(STA_DIR)/interim
	ODB=build/cdr_lane/5_route.odb NETLIST_OUT=$(STA_DIR)/interim/cdr_lane.v SPEF_OUT=$(STA_DIR)/interim/cdr_lane.spef \
	  $(OPENROAD_RUN) $(STA_SCRIPTS)/write_interim.tcl > $(STA_DIR)/interim/cdr_lane.log 2>&1
	ODB=build/cdr_quad/3_place.odb NETLIST_OUT=$(STA_DIR)/interim/cdr_quad.v SPEF_OUT= \
	  $(OPENROAD_RUN) $(STA_SCRIPTS)/write_interim.tcl > $(STA_DIR)/interim/cdr_quad.log 2>&1

# ======================================================================
# Flat timing, one corner and mode a session
# ======================================================================

STA_SESSIONS := SS-func SS-shift FF-func FF-shift

flat-timing: $(addprefix flat-timing-,$(STA_SESSIONS))

# $(call flat_env,CORNER,MODE) sets the flat session's inputs.
flat_env = CORNER=$(1) MODE=$(2) TOP=cdr_quad PARTITIONS="$(STA_PARTITIONS)" HCLK_PIN=$(STA_HCLK_PIN) \
  TOP_NETLIST=$(STA_QUAD_NETLIST) LANE_NETLIST=$(STA_LANE_NETLIST) \
  TOP_SPEF=$(call corner_of,$(1),$(STA_QUAD_SPEF)) LANE_SPEF=$(call corner_of,$(1),$(STA_LANE_SPEF)) \
  NO_TOP_SPEF=$(STA_NO_TOP_SPEF) SDC=constraints/cdr_quad.$(2).sdc

flat-timing-%:
	mkdir -p $(STA_DIR)/logs
	$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) REPORT=$(STA_DIR)/flat_timing_$*.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/flat_timing.tcl > $(STA_DIR)/logs/flat_timing_$*.log 2>&1 \
	  || { tail -n 20 $(STA_DIR)/logs/flat_timing_$*.log; exit 1; }
	cat $(STA_DIR)/flat_timing_$*.rpt

# ======================================================================
# Insertion and skew, slow corner
# ======================================================================

insertion-skew: insertion-skew-flat insertion-skew-cdr_lane

insertion-skew-flat:
	mkdir -p $(STA_DIR)/logs
	$(call flat_env,SS,func) REPORT=$(STA_DIR)/insertion_skew_flat.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/insertion_skew.tcl > $(STA_DIR)/logs/insertion_skew_flat.log 2>&1 \
	  || { tail -n 40 $(STA_DIR)/logs/insertion_skew_flat.log; exit 1; }
	cat $(STA_DIR)/insertion_skew_flat.rpt

insertion-skew-cdr_lane:
	mkdir -p $(STA_DIR)/logs
	CORNER=SS MODE=func TOP=cdr_lane PARTITIONS= TOP_NETLIST=$(STA_LANE_NETLIST) \
	  TOP_SPEF=$(call corner_of,SS,$(STA_LANE_SPEF)) SDC=constraints/cdr_lane.func.sdc \
	  REPORT=$(STA_DIR)/insertion_skew_cdr_lane.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/insertion_skew.tcl > $(STA_DIR)/logs/insertion_skew_cdr_lane.log 2>&1 \
	  || { tail -n 20 $(STA_DIR)/logs/insertion_skew_cdr_lane.log; exit 1; }
	cat $(STA_DIR)/insertion_skew_cdr_lane.rpt

# ======================================================================
# Hold buffers per level, fast corner
# ======================================================================

hold-buffers: hold-buffers-cdr_lane hold-buffers-cdr_quad

hold-buffers-cdr_lane: STA_HOLD_ENV = ODB=$(STA_LANE_ODB) SPEF=$(call corner_of,FF,$(STA_LANE_SPEF)) LANE_LIB=
hold-buffers-cdr_quad: STA_HOLD_ENV = ODB=$(STA_QUAD_ODB) LANE_LIB=$(call corner_of,FF,$(STA_LANE_LIB)) \
  SPEF=$(if $(filter 1,$(STA_NO_TOP_SPEF)),,$(call corner_of,FF,$(STA_QUAD_SPEF)))

hold-buffers-%:
	mkdir -p $(STA_DIR)/logs
	CORNER=FF $(STA_HOLD_ENV) SDC=constraints/$*.sdc REPORT=$(STA_DIR)/hold_buffers_$*.rpt \
	  $(OPENROAD_RUN) $(STA_SCRIPTS)/hold_buffers.tcl > $(STA_DIR)/logs/hold_buffers_$*.log 2>&1 \
	  || { tail -n 20 $(STA_DIR)/logs/hold_buffers_$*.log; exit 1; }
	cat $(STA_DIR)/hold_buffers_$*.rpt

# ======================================================================
# SLVT share
# ======================================================================

slvt-share:
	mkdir -p $(STA_DIR)/logs
	TOP=cdr_quad PARTITIONS="$(STA_PARTITIONS)" TOP_NETLIST=$(STA_QUAD_NETLIST) LANE_NETLIST=$(STA_LANE_NETLIST) \
	  REPORT=$(STA_DIR)/slvt_share.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/slvt_share.tcl > $(STA_DIR)/logs/slvt_share.log 2>&1 \
	  || { tail -n 20 $(STA_DIR)/logs/slvt_share.log; exit 1; }
	cat $(STA_DIR)/slvt_share.rpt

# ======================================================================
# Floorplan check on the final database
# ======================================================================

# The floorplan script of CI, run on the final database. Its own bad
# case is check-floorplan-bad.
floorplan-final: floorplan-final-cdr_lane floorplan-final-cdr_quad

floorplan-final-cdr_lane: STA_FINAL_ODB = $(STA_LANE_ODB)
floorplan-final-cdr_quad: STA_FINAL_ODB = $(STA_QUAD_ODB)

floorplan-final-%:
	mkdir -p $(STA_DIR)/logs
	test -r $(STA_FINAL_ODB) || { echo "FAIL: missing input $(STA_FINAL_ODB)"; exit 1; }
	status=0; DESIGN=$* ODB=$(STA_FINAL_ODB) $(OPENROAD_RUN) $(STA_FLOORPLAN_CHECK) \
	  > $(STA_DIR)/logs/floorplan_final_$*.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(STA_DIR)/logs/floorplan_final_$*.log \
	  | tee $(STA_DIR)/floorplan_final_$*.rpt; exit $$status

# ======================================================================
# All checks
# ======================================================================

sta-checks:
	$(MAKE) -k flat-timing insertion-skew hold-buffers slvt-share floorplan-final

# ======================================================================
# Bad cases
# ======================================================================

# Each runs a check on a small bad design and passes only if the check
# fails, and fails for the reason named in its report.
STA_BAD_DIR := $(STA_DIR)/bad

# $(call expect_failure,LOG,PATTERN) after a run that had to fail
define expect_failure
test $$status -ne 0 || { echo "check passed a bad case: $(1)"; exit 1; }; \
  grep -E -q '$(2)' $(1) || { echo "check failed for another reason: $(1)"; tail -n 20 $(1); exit 1; }; \
  grep -m 3 -E '$(2)' $(1)
endef

bad_flat_env = CORNER=SS MODE=$(1) TOP=cdr_quad PARTITIONS=u_lane0 HCLK_PIN=$(STA_HCLK_PIN) \
  TOP_NETLIST=$(STA_BAD)/quad_bad.v LANE_NETLIST=$(STA_BAD)/lane_bad.v \
  TOP_SPEF=$(STA_BAD)/quad_bad.spef LANE_SPEF=$(STA_BAD)/lane_bad.spef SDC=$(STA_BAD)/quad_bad.$(1).sdc

# A late launch misses setup in func, a flop off the scan clock fails
# shift, a register behind a gate that test_mode holds open gets no
# rising edge in shift, and a missing top SPEF stops the run.
flat-timing-bad:
	mkdir -p $(STA_BAD_DIR)
	status=0; $(call bad_flat_env,func) REPORT=$(STA_BAD_DIR)/flat_timing_func.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/flat_timing.tcl > $(STA_BAD_DIR)/flat_timing_func.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/flat_timing_func.log,^FAIL: setup slack -[0-9.]+ ps in group lclk0)
	status=0; $(call bad_flat_env,shift) REPORT=$(STA_BAD_DIR)/flat_timing_shift.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/flat_timing.tcl > $(STA_BAD_DIR)/flat_timing_shift.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/flat_timing_shift.log,^FAIL: 1 scan flop clock pins not reached by sclk)
	status=0; CORNER=SS MODE=shift TOP=cdr_lane PARTITIONS= TOP_NETLIST=$(STA_BAD)/gate_bad.v \
	  TOP_SPEF=$(STA_BAD)/gate_bad.spef SDC=$(STA_BAD)/gate_bad.shift.sdc REPORT=$(STA_BAD_DIR)/flat_timing_gate.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/flat_timing.tcl > $(STA_BAD_DIR)/flat_timing_gate.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/flat_timing_gate.log,^FAIL: 1 register clock pins without a clock edge in shift)
	status=0; $(call bad_flat_env,func) TOP_SPEF=$(STA_BAD)/none.spef REPORT=$(STA_BAD_DIR)/flat_timing_nospef.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/flat_timing.tcl > $(STA_BAD_DIR)/flat_timing_nospef.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/flat_timing_nospef.log,^FAIL: missing input .*none.spef)

# A string of 40 buffers delays one partition clock pin.
insertion-skew-bad:
	mkdir -p $(STA_BAD_DIR)
	status=0; $(call bad_flat_env,func) REPORT=$(STA_BAD_DIR)/insertion_skew.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/insertion_skew.tcl > $(STA_BAD_DIR)/insertion_skew.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/insertion_skew.log,^FAIL: lclk0 u_lane0 (insertion [0-9.]+ ps over 350|skew [0-9.]+ ps over 80))

# Five hold buffers, one of each class but macro pin, over 8% of area.
hold-buffers-bad:
	mkdir -p $(STA_BAD_DIR)
	status=0; CORNER=FF TOP=cdr_lane NETLIST=$(STA_BAD)/lane_bad.v SDC=$(STA_BAD)/lane_bad.sdc \
	  REPORT=$(STA_BAD_DIR)/hold_buffers.rpt \
	  $(OPENROAD_RUN) $(STA_SCRIPTS)/hold_buffers.tcl > $(STA_BAD_DIR)/hold_buffers.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/hold_buffers.log,^FAIL: hold-buffer area [0-9.]+% of standard-cell area); \
	  grep -E -q '^crossing +1 ' $(STA_BAD_DIR)/hold_buffers.rpt && grep -E -q '^scan +1 ' $(STA_BAD_DIR)/hold_buffers.rpt \
	  && grep -E -q '^port +2 ' $(STA_BAD_DIR)/hold_buffers.rpt && grep -E -q '^other +1 ' $(STA_BAD_DIR)/hold_buffers.rpt \
	  || { echo "hold buffers misclassified"; cat $(STA_BAD_DIR)/hold_buffers.rpt; exit 1; }

# The bad partition is mostly SLVT buffers and inverters.
slvt-share-bad:
	mkdir -p $(STA_BAD_DIR)
	status=0; TOP=cdr_quad PARTITIONS=u_lane0 TOP_NETLIST=$(STA_BAD)/quad_bad.v LANE_NETLIST=$(STA_BAD)/lane_bad.v \
	  REPORT=$(STA_BAD_DIR)/slvt_share.rpt \
	  $(STA_RUN) $(STA_SCRIPTS)/slvt_share.tcl > $(STA_BAD_DIR)/slvt_share.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(STA_BAD_DIR)/slvt_share.log,^FAIL: u_lane0 SLVT share [0-9.]+% over 35)

sta-checks-bad: flat-timing-bad insertion-skew-bad hold-buffers-bad slvt-share-bad
