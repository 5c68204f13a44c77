#===============================================================================
# checks_layout.mk  Layout measurements and hand-off views
#===============================================================================
# Included by the top Makefile after flow/flow.mk, which sets FLOW_RESULTS,
# FLOW_HOME and FLOW_MAKE.
PYTHON         ?= python3
LAYOUT_SCRIPTS := scripts/layout
CHECKS_DIR     ?= build/checks_layout
LAYOUT_THREADS ?= 2
LAYOUT_FINAL   ?= $(FLOW_RESULTS)/6_final
ROUTED_SPEF    ?= $(LAYOUT_FINAL).spef
UTILIZATION_ARGS ?=
FLOORPLAN_DEF  ?= $(FLOW_RESULTS)/2_floorplan.odb.def

LAYOUT_RUN = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -no_init -threads $(LAYOUT_THREADS) -exit

# One script in a fresh session, logged to $(1).log. The script's own lines
# are shown, and a failure is added to the shell's list.
define layout_step
$(2) $(LAYOUT_RUN) $(LAYOUT_SCRIPTS)/$(3) > $(1).log 2>&1; \
	status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(1).log; \
	[ $$status -eq 0 ] || failed="$$failed $$(basename $(1))"
endef

ROUTED = LAYOUT_DEF=$(LAYOUT_FINAL).def LAYOUT_SPEF=$(ROUTED_SPEF)

.PHONY: layout-checks routed-targets views views-base views-eco view-set pictures

$(addprefix $(FLOW_RESULTS)/6_final.,def spef v gds):
	@echo "$@ is missing: the routed design comes from make finish"; exit 1

$(FLOORPLAN_DEF): $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) 2_floorplan.odb.def

#-------------------------------------------------------------------------------
# Layout checks
#-------------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
# The narrow bank has no utilization target and passes --report-only in
# UTILIZATION_ARGS.
# Latency and skew are measured in the functional mode, since the shift mode
# holds the clock gates open by case analysis. Slew is read at every corner
# of every mode.
layout-checks: $(FLOORPLAN_DEF) $(LAYOUT_FINAL).def $(ROUTED_SPEF)
	mkdir -p $(CHECKS_DIR)
	@failed=""; \
	$(PYTHON) $(LAYOUT_SCRIPTS)/utilization.py $(FLOORPLAN_DEF) $(LAYOUT_FINAL).def $(UTILIZATION_ARGS) \
	  > $(CHECKS_DIR)/utilization.log 2>&1 || failed="$$failed utilization"; \
	cat $(CHECKS_DIR)/utilization.log; \
	$(call layout_step,$(CHECKS_DIR)/slvt_share,LAYOUT_DEF=$(LAYOUT_FINAL).def,slvt_share.tcl); \
	for corner in SS FF; do \
	  $(call layout_step,$(CHECKS_DIR)/clock_latency_$$corner,$(ROUTED) LAYOUT_CORNER=$$corner \
	    LAYOUT_SDC=$(FUNC_SDC),clock_latency.tcl); \
	done; \
	for corner in SS TT FF; do \
	  for mode in func shift capture; do \
	    case $$mode in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; *) sdc=$(CAPTURE_SDC);; esac; \
	    $(call layout_step,$(CHECKS_DIR)/clock_slew_$${corner}_$$mode,$(ROUTED) LAYOUT_CORNER=$$corner \
	      LAYOUT_SDC=$$sdc,clock_slew.tcl); \
	  done; \
	done; \
	$(MAKE) --no-print-directory slice_check SLICE_DEF=$(LAYOUT_FINAL).def \
	  > $(CHECKS_DIR)/slices.log 2>&1 || failed="$$failed slices"; \
	grep -v '^\[\(INFO\|WARNING\)' $(CHECKS_DIR)/slices.log; \
	if [ -n "$$failed" ]; then echo "layout checks FAIL:$$failed"; exit 1; fi; \
	echo "layout checks PASS"

# Floorplan and scan targets on the routed DEF. The chains are traced through
# the DEF's nets, so their lengths do not rest on any log. The narrow bank
# passes its own outline in ROUTED_TARGET_ARGS (--outline narrow). The
# command is stripped, so that it stays exactly the released one when the
# variable is empty.
ROUTED_TARGET_ARGS ?=

routed-targets: $(LAYOUT_FINAL).def
	$(strip $(PYTHON) scripts/check_targets.py --routed --def $(LAYOUT_FINAL).def --config flow/config.mk \
	  $(ROUTED_TARGET_ARGS))

#-------------------------------------------------------------------------------
# Hand-off views
#-------------------------------------------------------------------------------
# make views builds the views of release 1.0, then those of the ECO, the
# 1.1 GHz grade (grade/grade.mk), the low-power bank (lp/lp.mk) and the
# narrow bank (narrow/narrow.mk), and views-base, views-eco, views-grade,
# views-lp or views-narrow build one set each. Each runs the recipe of
# view-set, which writes the views of VIEWS_LAYOUT into VIEWS_DIR. The
# abstracts of releases 1.1 to 3.0 are also held to release 1.0's, so they
# need build/views first. The narrow bank's abstract is its own.
#
# The kit has one set of extraction rules, which serves every corner, so one
# SPEF goes with both timing views. It is the final extraction that sign-off
# also reads. The router's own SPEF reads about 15% more capacitance per net
# and is not handed over.
CHECK_VIEWS     ?= base
VIEWS_DIR       ?= build/views
VIEWS_LAYOUT    ?= $(LAYOUT_FINAL)
VIEWS_SPEF      ?= $(TIMING_DIR)/final.spef
VIEWS_REFERENCE ?=
VIEWS_SDC        = $(VIEWS_DIR)/run/func_model.sdc

BASE_VIEW_VARS = VIEWS_DIR=build/views VIEWS_LAYOUT=$(FLOW_RESULTS)/6_final \
	VIEWS_SPEF=$(TIMING_DIR)/final.spef VIEWS_REFERENCE=

views:
	@status=0; \
	$(MAKE) --no-print-directory views-base || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory views-grade || status=1; \
	$(MAKE) --no-print-directory views-lp || status=1; \
	$(MAKE) --no-print-directory views-narrow || status=1; \
	exit $$status

views-base:
	$(MAKE) --no-print-directory view-set $(BASE_VIEW_VARS)

views-eco:
	$(MAKE) --no-print-directory view-set $(ECO_VIEW_VARS)

# Only a missing extraction of release 1.0 is made here. Its date is not
# compared with the DEF, because the planted faults rewrite the DEF in place.
# The check holds the SPEF to the netlist instead.
$(TIMING_DIR)/final.spef:
	$(MAKE) --no-print-directory timing

# The timing views are written one corner a session, from a copy of the
# functional constraints without the input driving cell, which would
# otherwise be counted into every arc of the model. The check holds every
# view to the routed DEF.
view-set: $(VIEWS_LAYOUT).gds $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT).v | $(VIEWS_SPEF)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/slices $(VIEWS_DIR)/run
	cp $(VIEWS_LAYOUT).gds $(VIEWS_DIR)/fluke_corr.gds
	cp $(VIEWS_LAYOUT).v   $(VIEWS_DIR)/fluke_corr.v
	cp $(VIEWS_SPEF)       $(VIEWS_DIR)/fluke_corr.spef
	cp $(FUNC_SDC) $(VIEWS_DIR)/sdc/func.sdc
	cp $(SHIFT_SDC) $(VIEWS_DIR)/sdc/shift.sdc
	cp $(CAPTURE_SDC) $(VIEWS_DIR)/sdc/capture.sdc
	cp flow/slices.tcl flow/slice_map.tcl $(VIEWS_DIR)/slices/
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_SDC)
	@failed=""; \
	$(call layout_step,$(VIEWS_DIR)/run/abstract,LAYOUT_DEF=$(VIEWS_LAYOUT).def \
	  VIEW_LEF=$(VIEWS_DIR)/fluke_corr.lef,write_abstract.tcl); \
	for corner in SS FF; do \
	  $(call layout_step,$(VIEWS_DIR)/run/liberty_$$corner,LAYOUT_DEF=$(VIEWS_LAYOUT).def \
	    LAYOUT_SPEF=$(VIEWS_SPEF) LAYOUT_CORNER=$$corner LAYOUT_SDC=$(VIEWS_SDC) \
	    VIEW_LIBERTY=$(VIEWS_DIR)/fluke_corr_$$(echo $$corner | tr A-Z a-z).lib,write_liberty.tcl); \
	done; \
	[ -z "$$failed" ] || { echo "views FAIL:$$failed"; exit 1; }
	$(PYTHON) $(LAYOUT_SCRIPTS)/check_views.py $(VIEWS_DIR) --def $(VIEWS_LAYOUT).def --sdc $(VIEWS_SDC) \
	  $(if $(VIEWS_REFERENCE),--same-abstract $(VIEWS_REFERENCE))

#-------------------------------------------------------------------------------
# Checks of the ECO layout
#-------------------------------------------------------------------------------
# make own-checks $(ECO_CHECK_VARS) runs every own check on the ECO layout,
# with its results in folders of their own, and builds the ECO's views
# (CHECK_VIEWS). The floorplan stays release 1.0's, since the ECO keeps the
# core and rows, and the clock checks read the router's own SPEF, as they do
# on release 1.0.
ECO_FINAL      ?= build/eco/layout/eco_final
ECO_CHAINS     ?= build/eco/layout/scan_chains.log
ECO_SPEF       ?= build/eco/timing/final.spef
ECO_DESIGN     ?= build/eco/src/design.json
ECO_CHECK_ROOT ?= build

ECO_VIEW_VARS = VIEWS_DIR=$(ECO_CHECK_ROOT)/views_eco VIEWS_LAYOUT=$(ECO_FINAL) \
	VIEWS_SPEF=$(ECO_SPEF) VIEWS_REFERENCE=build/views/fluke_corr.lef

ECO_CHECK_VARS = SIM_DESIGN=$(ECO_DESIGN) SIM_NETLIST=$(ECO_FINAL).v SCAN_STITCH_LOG=$(ECO_CHAINS) \
	CHECKS_SIM_DIR=$(ECO_CHECK_ROOT)/checks_sim_eco LAYOUT_FINAL=$(ECO_FINAL) \
	CHECKS_DIR=$(ECO_CHECK_ROOT)/checks_layout_eco CHECK_VIEWS=eco

#-------------------------------------------------------------------------------
# Placement and congestion pictures
#-------------------------------------------------------------------------------
# The placed design with SRAMs, halos and slice regions, then the overflow of
# the first global route and of the last one before detailed routing.
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fluke_corr/base
PICTURE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE_DIR  ?= runs

pictures: $(FLOW_RESULTS)/3_place.odb.def $(FLOW_REPORTS)/congestion_post_repair_timing.rpt
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $< $(PICTURE_DIR)/placement.png --lef $(PICTURE_LEFS)
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $< $(PICTURE_DIR)/congestion_first.png --lef $(PICTURE_LEFS) \
	  --congestion $(FLOW_REPORTS)/congestion.rpt
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $< $(PICTURE_DIR)/congestion.png --lef $(PICTURE_LEFS) \
	  --congestion $(FLOW_REPORTS)/congestion_post_repair_timing.rpt
