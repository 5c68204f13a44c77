#===============================================================================
# checks_layout.mk  Layout measurements and hand-off views
#===============================================================================
# Included by the top Makefile after flow/flow.mk, which sets FLOW_RESULTS,
# FLOW_HOME and FLOW_MAKE.
PYTHON         ?= python3
LAYOUT_SCRIPTS := scripts/layout
CHECKS_DIR     := build/checks_layout
VIEWS_DIR      := build/views
LAYOUT_THREADS ?= 2
LAYOUT_FINAL   ?= $(FLOW_RESULTS)/6_final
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

ROUTED = LAYOUT_DEF=$(LAYOUT_FINAL).def LAYOUT_SPEF=$(LAYOUT_FINAL).spef

.PHONY: layout-checks views pictures

$(LAYOUT_FINAL).def $(LAYOUT_FINAL).spef $(LAYOUT_FINAL).v $(LAYOUT_FINAL).gds:
	@echo "$@ is missing: the routed design comes from make finish"; exit 1

$(FLOORPLAN_DEF): $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) 2_floorplan.odb.def

#-------------------------------------------------------------------------------
# Layout checks
#-------------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
# The clock trees are measured in the functional mode, since the shift mode
# holds the clock gates open by case analysis. Slew is read in both modes.
layout-checks: $(FLOORPLAN_DEF) $(LAYOUT_FINAL).def $(LAYOUT_FINAL).spef
	mkdir -p $(CHECKS_DIR)
	@failed=""; \
	$(PYTHON) $(LAYOUT_SCRIPTS)/utilization.py $(FLOORPLAN_DEF) $(LAYOUT_FINAL).def \
	  > $(CHECKS_DIR)/utilization.log 2>&1 || failed="$$failed utilization"; \
	cat $(CHECKS_DIR)/utilization.log; \
	$(call layout_step,$(CHECKS_DIR)/slvt_share,LAYOUT_DEF=$(LAYOUT_FINAL).def,slvt_share.tcl); \
	for corner in SS FF; do \
	  $(call layout_step,$(CHECKS_DIR)/clock_latency_$$corner,$(ROUTED) LAYOUT_CORNER=$$corner \
	    LAYOUT_SDC=constraints/func.sdc,clock_latency.tcl); \
	  for mode in func shift; do \
	    $(call layout_step,$(CHECKS_DIR)/clock_slew_$${corner}_$$mode,$(ROUTED) LAYOUT_CORNER=$$corner \
	      LAYOUT_SDC=constraints/$$mode.sdc,clock_slew.tcl); \
	  done; \
	done; \
	$(MAKE) --no-print-directory slice_check SLICE_DEF=$(LAYOUT_FINAL).def \
	  > $(CHECKS_DIR)/slices.log 2>&1 || failed="$$failed slices"; \
	grep -v '^\[\(INFO\|WARNING\)' $(CHECKS_DIR)/slices.log; \
	if [ -n "$$failed" ]; then echo "layout checks FAIL:$$failed"; exit 1; fi; \
	echo "layout checks PASS"

#-------------------------------------------------------------------------------
# Hand-off views
#-------------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves every corner, so one
# SPEF goes with both timing views. It is the final extraction that sign-off
# also reads. The router's own SPEF reads about 15% more capacitance per net
# and is not handed over.
VIEWS_SPEF := $(TIMING_DIR)/final.spef
VIEWS_SDC  := $(VIEWS_DIR)/run/func_model.sdc

# Only a missing extraction is made here. Its date is not compared with the
# DEF, because the planted faults rewrite the DEF in place. The check holds
# the SPEF to the netlist instead.
$(VIEWS_SPEF):
	$(MAKE) --no-print-directory timing

# The timing views are written one corner a session, from a copy of the
# functional constraints without the input driving cell, which would
# otherwise be counted into every arc of the model. The check holds every
# view to the routed DEF.
views: $(LAYOUT_FINAL).gds $(LAYOUT_FINAL).def $(LAYOUT_FINAL).v | $(VIEWS_SPEF)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/slices $(VIEWS_DIR)/run
	cp $(LAYOUT_FINAL).gds $(VIEWS_DIR)/fluke_corr.gds
	cp $(LAYOUT_FINAL).v   $(VIEWS_DIR)/fluke_corr.v
	cp $(VIEWS_SPEF)       $(VIEWS_DIR)/fluke_corr.spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/sdc/
	cp flow/slices.tcl flow/slice_map.tcl $(VIEWS_DIR)/slices/
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_SDC)
	@failed=""; \
	$(call layout_step,$(VIEWS_DIR)/run/abstract,LAYOUT_DEF=$(LAYOUT_FINAL).def \
	  VIEW_LEF=$(VIEWS_DIR)/fluke_corr.lef,write_abstract.tcl); \
	for corner in SS FF; do \
	  $(call layout_step,$(VIEWS_DIR)/run/liberty_$$corner,LAYOUT_DEF=$(LAYOUT_FINAL).def \
	    LAYOUT_SPEF=$(VIEWS_SPEF) LAYOUT_CORNER=$$corner LAYOUT_SDC=$(VIEWS_SDC) \
	    VIEW_LIBERTY=$(VIEWS_DIR)/fluke_corr_$$(echo $$corner | tr A-Z a-z).lib,write_liberty.tcl); \
	done; \
	[ -z "$$failed" ] || { echo "views FAIL:$$failed"; exit 1; }
	$(PYTHON) $(LAYOUT_SCRIPTS)/check_views.py $(VIEWS_DIR) --def $(LAYOUT_FINAL).def --sdc $(VIEWS_SDC)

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
