#===============================================================================
# narrow.mk  The narrow bank (release 4.0, configuration fluke_corr_narrow)
#===============================================================================
# The low-power bank's source copy (build/lp/src) synthesized in a folder of
# its own and laid out in the flow variant "narrow" under build/narrow, so
# that releases 1.0 to 3.1 rebuild as they were.
NARROW_DIR     := build/narrow
NARROW_TOML    := signoff/fluke_corr_narrow.toml
NARROW_VARS = FLOW_CONFIG=narrow/config.mk FLOW_VARIANT=narrow FLOW_DIR=$(NARROW_DIR)/flow \
	SYNTH_DIR=$(NARROW_DIR)/synth RTL_FILES="$(LP_RTL)" \
	FLOW_EXTRA_SOURCES="narrow/config.mk $(wildcard narrow/*.tcl) lp/config.mk $(wildcard lp/*.tcl) \
	grade/release_1_0_pins.txt"
NARROW_RESULTS := $(abspath $(NARROW_DIR)/flow)/results/asap7/fluke_corr/narrow
NARROW_FINAL   := $(NARROW_RESULTS)/6_final
NARROW_REPORTS := $(abspath $(NARROW_DIR)/flow)/reports/asap7/fluke_corr/narrow

.PHONY: narrow-synth narrow-floorplan narrow-place narrow-cts narrow-global-route narrow-route narrow-finish

#-------------------------------------------------------------------------------
# Synthesis and layout
#-------------------------------------------------------------------------------
narrow-synth: lp-source
	$(MAKE) --no-print-directory synth $(NARROW_VARS)

narrow-floorplan narrow-place narrow-cts narrow-global-route narrow-route narrow-finish: narrow-synth
	$(MAKE) --no-print-directory $(patsubst narrow-%,%,$@) $(NARROW_VARS)

#-------------------------------------------------------------------------------
# Floorplan study
#-------------------------------------------------------------------------------
# Cell area of each unit by region, on release 3.0's placed layout (lp-1)
# and on the narrow bank's.
narrow-regions:
	$(PYTHON) $(LAYOUT_SCRIPTS)/region_area.py $(LP_RESULTS)/3_place.odb.def
	$(PYTHON) $(LAYOUT_SCRIPTS)/region_area.py $(NARROW_RESULTS)/3_place.odb.def

# The two gates of detailed routing: setup at SS on the placed design, with
# ideal clocks and the kit's wire estimate, within 50 ps of the period, and
# the overflowed gcell edges of the last global route, at most 9 tracks,
# each at a macro pin edge.
narrow-gates: narrow-global-route
	$(MAKE) --no-print-directory place $(NARROW_VARS)
	LAYOUT_DEF=$(NARROW_RESULTS)/3_place.odb.def LAYOUT_CORNER=SS LAYOUT_SDC=$(FUNC_SDC) \
	  LAYOUT_IDEAL_CLOCKS=1 LAYOUT_ESTIMATE=1 $(LAYOUT_RUN) $(LAYOUT_SCRIPTS)/path_classes.tcl \
	  > $(NARROW_DIR)/placed_classes.log 2>&1 || { tail -20 $(NARROW_DIR)/placed_classes.log; exit 1; }
	sed -n '/^PATH CLASSES/,$$p' $(NARROW_DIR)/placed_classes.log
	awk '/^worst slack max/ { found = 1; if ($$4 < -50) { print "PLACED SETUP FAIL"; exit 1 } } \
	  END { if (!found) { print "PLACED SETUP FAIL: no worst slack"; exit 1 } }' $(NARROW_DIR)/placed_classes.log
	$(PYTHON) $(LAYOUT_SCRIPTS)/overflow_edges.py $(NARROW_RESULTS)/3_place.odb.def \
	  $(NARROW_REPORTS)/congestion_post_recover_power.rpt

#-------------------------------------------------------------------------------
# Sign-off and own checks
#-------------------------------------------------------------------------------
# The own checks run as for release 3.0, on the narrow layout and with its
# own outline target. The west and east pins are held to release 1.0's
# routed layout, the east ones shifted with the east edge.
NARROW_CHECK_VARS = $(NARROW_VARS) SIM_DESIGN=$(LP_SRC)/design.json SIM_NETLIST=$(NARROW_FINAL).v \
	SCAN_STITCH_LOG=$(NARROW_DIR)/flow/logs/asap7/fluke_corr/narrow/3_3_place_gp.log \
	CHECKS_SIM_DIR=build/checks_sim_narrow CHECKS_DIR=build/checks_layout_narrow CHECK_VIEWS=narrow \
	ROUTED_TARGET_ARGS="--outline narrow" UTILIZATION_ARGS=--report-only

NARROW_VIEW_VARS = VIEWS_DIR=build/views_narrow VIEWS_LAYOUT=$(NARROW_FINAL) \
	VIEWS_SPEF=$(NARROW_DIR)/flow/timing/final.spef VIEWS_REFERENCE=

.PHONY: narrow-regions narrow-gates narrow-edge-pins narrow-checks narrow-signoff narrow-early \
	views-narrow narrow-pictures

narrow-edge-pins:
	$(PYTHON) $(LAYOUT_SCRIPTS)/edge_pins.py --reference $(FLOW_RESULTS)/6_final.def \
	  --def $(NARROW_FINAL).def

views-narrow:
	$(MAKE) --no-print-directory view-set $(NARROW_VARS) $(NARROW_VIEW_VARS)

narrow-checks: eco-source lp-source
	status=0; \
	$(MAKE) --no-print-directory own-checks $(NARROW_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory narrow-edge-pins || status=1; \
	exit $$status

# The [frozen] table and the pin check compare with release 1.0's routed
# DEF, so release 1.0 must be built first (make finish).
narrow-signoff: eco-source narrow-finish
	status=0; \
	signoff run $(NARROW_TOML) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory narrow-checks || status=1; \
	exit $$status

narrow-early: narrow-place
	signoff run $(NARROW_TOML) -j $(JOBS) --early $(NARROW_RESULTS)/3_place.odb.def \
	  --out build/signoff/narrow_early

narrow-pictures:
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(NARROW_FINAL).def $(PICTURE_DIR)/layout_narrow.png \
	  --lef $(PICTURE_LEFS)
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(NARROW_FINAL).def $(PICTURE_DIR)/congestion_narrow.png \
	  --lef $(PICTURE_LEFS) --congestion $(NARROW_REPORTS)/congestion_post_recover_power.rpt
