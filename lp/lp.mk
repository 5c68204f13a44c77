#===============================================================================
# lp.mk  The low-power bank (release 3.0, configuration fluke_corr_lp)
#===============================================================================
# The low-power bank is release 1.1's design (the RTL with the change patches
# of eco/) with the patches of lp/patches: a clock gate for each macro clock
# pin, open in the cycles that access the port (RTL), and the gating check
# that judges those gates by access, with the steady window printed by the
# workload run (bench). It runs at 1.0 ns. Its source copy, synthesis, flow
# variant and results live under build/lp, so that releases 1.0, 1.1, 2.0 and
# 2.1 rebuild as they were. It is laid out from scratch with release 1.0's
# floorplan, pins, power grid and slice script, and signed off by
# signoff/fluke_corr_lp.toml.
LP_DIR     := build/lp
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/patches/*.patch))
LP_TOML    := signoff/fluke_corr_lp.toml
LP_RTL      = $(filter-out %/models/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))'))

# Everything that the flow's targets need to run as the derivative's variant
LP_VARS = FLOW_CONFIG=lp/config.mk FLOW_VARIANT=lp FLOW_DIR=$(LP_DIR)/flow \
	SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL)" \
	FLOW_EXTRA_SOURCES="lp/config.mk $(wildcard lp/*.tcl) grade/pins.tcl grade/release_1_0_pins.txt"
LP_RESULTS := $(abspath $(LP_DIR)/flow)/results/asap7/fluke_corr/lp
LP_FINAL   := $(LP_RESULTS)/6_final

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-cts lp-route lp-finish

#-------------------------------------------------------------------------------
# Source copy
#-------------------------------------------------------------------------------
# The copy is made as release 1.1's (eco-copy), with the derivative's own
# patches after the change patches, and is made again only when the content
# of a source or patch changes. Its design description names the
# derivative's flow configuration; the constraints are release 1.1's.
lp-source:
	mkdir -p $(LP_DIR)
	find rtl model tb tests/cases design.json $(ECO_PATCHES) $(LP_PATCHES) $(FIXES_INPUTS) -type f \
	  ! -path '*__pycache__*' | sort | xargs sha256sum > $(LP_DIR)/source.sha256.new
	if cmp -s $(LP_DIR)/source.sha256.new $(LP_DIR)/source.sha256 && [ -f $(LP_SRC)/design.json ]; \
	then rm $(LP_DIR)/source.sha256.new; \
	else $(MAKE) --no-print-directory eco-copy ECO_SRC=$(LP_SRC) \
	  ECO_PATCHES="$(ECO_PATCHES) $(LP_PATCHES)" \
	  && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["flow"] = {"config": "lp/config.mk", "sdc": ["constraints/func.sdc"]}; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(LP_SRC)/design.json \
	  && mv $(LP_DIR)/source.sha256.new $(LP_DIR)/source.sha256; fi

#-------------------------------------------------------------------------------
# Synthesis and layout
#-------------------------------------------------------------------------------
lp-synth: lp-source
	$(MAKE) --no-print-directory synth $(LP_VARS)

lp-floorplan lp-place lp-cts lp-route lp-finish: lp-synth
	$(MAKE) --no-print-directory $(patsubst lp-%,%,$@) $(LP_VARS)

#-------------------------------------------------------------------------------
# Sign-off and own checks
#-------------------------------------------------------------------------------
# The own checks run on the derivative's layout in folders of their own. The
# clock checks read the router's own SPEF, as they do on the releases, and
# the views come from the final extraction. The bench reads the cases of
# release 1.1's copy, whose folder the change patch names, so that copy is
# made first.
LP_CHECK_VARS = $(LP_VARS) SIM_DESIGN=$(LP_SRC)/design.json SIM_NETLIST=$(LP_FINAL).v \
	SCAN_STITCH_LOG=$(LP_DIR)/flow/logs/asap7/fluke_corr/lp/3_3_place_gp.log \
	CHECKS_SIM_DIR=build/checks_sim_lp CHECKS_DIR=build/checks_layout_lp CHECK_VIEWS=lp

LP_VIEW_VARS = VIEWS_DIR=build/views_lp VIEWS_LAYOUT=$(LP_FINAL) \
	VIEWS_SPEF=$(LP_DIR)/flow/timing/final.spef VIEWS_REFERENCE=build/views/fluke_corr.lef

.PHONY: views-lp lp-checks lp-signoff lp-function lp-early lp-mutants lp-mutant-list-check \
	lp-classes lp-pictures

# The abstract is held to release 1.0's, so views-base must have run.
views-lp:
	$(MAKE) --no-print-directory view-set $(LP_VARS) $(LP_VIEW_VARS)

lp-checks: eco-source lp-source
	$(MAKE) --no-print-directory own-checks $(LP_CHECK_VARS)

# The [frozen] table compares with release 1.0's routed DEF, so release 1.0
# must be built first (make finish).
lp-signoff: eco-source lp-finish
	status=0; \
	signoff run $(LP_TOML) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-mutants || status=1; \
	exit $$status

# The bench, its coverage and the mutants, as CI runs them
lp-function: eco-source lp-source
	signoff run $(LP_TOML) -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/lp_function

# The constraints and taps on the placed design
lp-early: lp-place
	signoff run $(LP_TOML) -j $(JOBS) --early $(LP_RESULTS)/3_place.odb.def \
	  --out build/signoff/lp_early

#-------------------------------------------------------------------------------
# Directed mutants of the memory clock gates
#-------------------------------------------------------------------------------
# Each runs the bench inside the clock gating check, so that a gate that opens
# without an access fails as well as one that loses an access.
LP_MUTANTS      ?= tests/cases/lp_mutants/mutants.toml
LP_GATING_BENCH  = $(addprefix $(LP_SRC)/tb/gating/,gating_pkg.sv gate_probe.sv gating_monitor.sv \
	fluke_corr_gating_tb.sv)

lp-mutants: eco-source lp-source
	$(PYTHON) scripts/eco_mutants.py --list $(LP_MUTANTS) --design $(LP_SRC)/design.json \
	  --source $(LP_SRC) --out $(LP_DIR)/mutants --simulate "$(SIMULATE)" \
	  --top fluke_corr_gating_tb --bench-extra $(LP_GATING_BENCH) \
	  --extra $(CELLS_SEQ) --first +test=workload --jobs $(ECO_MUTANTS_JOBS) --title "lp mutants"

# The committed list must equal a fresh run of its generator.
lp-mutant-list-check:
	mkdir -p $(LP_DIR)
	$(PYTHON) scripts/lp_mutant_list.py --output $(LP_DIR)/mutants.toml
	diff $(LP_MUTANTS) $(LP_DIR)/mutants.toml

#-------------------------------------------------------------------------------
# Path classes and pictures
#-------------------------------------------------------------------------------
# Worst setup slack and the endpoints within 100 ps of failing, by path class,
# and the worst hold into the SRAMs, on the routed derivative and on release
# 1.1's ECO layout, with the functional constraints at SS and FF.
lp-classes:
	for corner in SS FF; do \
	  LAYOUT_DEF=$(LP_FINAL).def LAYOUT_SPEF=$(LP_DIR)/flow/timing/final.spef LAYOUT_CORNER=$$corner \
	    LAYOUT_SDC=constraints/func.sdc $(LAYOUT_RUN) $(LAYOUT_SCRIPTS)/path_classes.tcl \
	    > $(LP_DIR)/classes_$$corner.log 2>&1 || { tail -20 $(LP_DIR)/classes_$$corner.log; exit 1; }; \
	  LAYOUT_DEF=$(ECO_FINAL).def LAYOUT_SPEF=$(ECO_SPEF) LAYOUT_CORNER=$$corner \
	    LAYOUT_SDC=constraints/func.sdc $(LAYOUT_RUN) $(LAYOUT_SCRIPTS)/path_classes.tcl \
	    > $(LP_DIR)/classes_release_1_1_$$corner.log 2>&1 \
	    || { tail -20 $(LP_DIR)/classes_release_1_1_$$corner.log; exit 1; }; \
	  echo "Derivative"; sed -n '/^PATH CLASSES/,$$p' $(LP_DIR)/classes_$$corner.log; \
	  echo "Release 1.1"; sed -n '/^PATH CLASSES/,$$p' $(LP_DIR)/classes_release_1_1_$$corner.log; \
	done

lp-pictures:
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(LP_FINAL).def $(PICTURE_DIR)/layout_lp.png \
	  --lef $(PICTURE_LEFS)
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(LP_FINAL).def $(PICTURE_DIR)/congestion_lp.png \
	  --lef $(PICTURE_LEFS) \
	  --congestion $(LP_DIR)/flow/reports/asap7/fluke_corr/lp/congestion_post_repair_timing.rpt

#-------------------------------------------------------------------------------
# Steady window of releases 1.1 and 2.1
#-------------------------------------------------------------------------------
# The record configurations signoff/fluke_corr_eco_steady.toml and
# signoff/fluke_corr_1100_steady.toml give these times as numbers.
steady-window: eco-source grade-source lp-source
	$(PYTHON) scripts/power/steady_window.py --patch lp/patches/tb_gating.patch \
	  --design $(ECO_SRC)/design.json --out $(LP_DIR)/steady_window/release_1_1 \
	  --simulate "$(SIMULATE)" --extra $(CELLS_SEQ)
	$(PYTHON) scripts/power/steady_window.py --patch lp/patches/tb_gating.patch \
	  --design $(GRADE_SRC)/design.json --out $(LP_DIR)/steady_window/grade \
	  --simulate "$(SIMULATE)" --extra $(CELLS_SEQ)

#-------------------------------------------------------------------------------
# Gating check on chosen runs
#-------------------------------------------------------------------------------
# The derivative's gating check on the runs of LP_GATING_RUNS alone (one run
# to a word), for the planted faults of the memory clock gates. The design
# description that lists them stands in the copy, beside the bench that it
# names. The bench reads the cases of release 1.1's copy, so that copy is
# made first.
LP_GATING_RUNS ?= +test=workload

.PHONY: lp-gating-one
lp-gating-one: eco-source lp-source
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = sys.argv[3:]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(LP_SRC)/design.json $(LP_SRC)/gating_one.json $(LP_GATING_RUNS)
	$(MAKE) --no-print-directory gating SIM_DESIGN=$(LP_SRC)/gating_one.json \
	  CHECKS_SIM_DIR=$(LP_DIR)/gating_one
