#===============================================================================
# grade.mk  The 1.1 GHz grade of the bank (release 2.0)
#===============================================================================
# The grade is release 1.1's design (the RTL with the change patches of
# eco/), plus the patches of grade/patches (release 2.1: the bench at the
# grade's clocking, no RTL change), closed with core_clk at 909 ps. Its source copy, synthesis, flow variant and
# results live under build/grade, so that releases 1.0 and 1.1 rebuild as
# they were. It is laid out from scratch with release 1.0's floorplan and
# pins, and signed off by signoff/fluke_corr_1100.toml.
GRADE_DIR     := build/grade
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/patches/*.patch))
GRADE_TOML    := signoff/fluke_corr_1100.toml
GRADE_PERIOD  := 0.909
GRADE_RTL      = $(filter-out %/models/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))'))

# Everything that the flow's targets need to run as the grade's variant
GRADE_VARS = FLOW_CONFIG=grade/config.mk FLOW_VARIANT=grade FLOW_DIR=$(GRADE_DIR)/flow \
	SYNTH_DIR=$(GRADE_DIR)/synth FLOW_SDC=grade/constraints/flow.sdc RTL_FILES="$(GRADE_RTL)" \
	FLOW_EXTRA_SOURCES="grade/config.mk $(wildcard grade/*.tcl) grade/release_1_0_pins.txt" \
	FUNC_SDC=grade/constraints/func.sdc CAPTURE_SDC=grade/constraints/capture.sdc
GRADE_RESULTS := $(abspath $(GRADE_DIR)/flow)/results/asap7/fluke_corr/grade

.PHONY: grade-constraints grade-constraints-check grade-pins-check grade-source grade-synth grade-floorplan \
	grade-place grade-cts grade-route grade-finish grade-function grade-early grade-targets \
	grade-signoff grade-checks grade-views grade-classes grade-pictures grade-threshold grade-edges-1ns grade-mutants \
	grade-bench

#-------------------------------------------------------------------------------
# Constraints
#-------------------------------------------------------------------------------
# grade/constraints holds release 1.1's functional, at-speed capture and
# layout constraints with core_clk at 909 ps, written by their generator.
# Scan shift runs at 10 ns in both, so the grade reads constraints/shift.sdc
# as it is.
grade-constraints:
	$(PYTHON) scripts/grade_constraints.py grade/constraints

# The committed copies must equal a fresh run of their generator.
grade-constraints-check:
	rm -rf $(GRADE_DIR)/constraints
	$(PYTHON) scripts/grade_constraints.py $(GRADE_DIR)/constraints
	diff -r grade/constraints $(GRADE_DIR)/constraints

#-------------------------------------------------------------------------------
# Source copy
#-------------------------------------------------------------------------------
# The copy is made as release 1.1's (eco-copy), with the grade's own patches
# after the change patches, and is made again only when the content of a
# source or patch changes. Its design description gives core_clk 0.909 ns, so
# that the bench runs at the 11:1 ratio of the grade, and names the grade's
# flow configuration and constraints.
grade-source:
	mkdir -p $(GRADE_DIR)
	find rtl model tb tests/cases design.json $(ECO_PATCHES) $(GRADE_PATCHES) $(FIXES_INPUTS) -type f \
	  ! -path '*__pycache__*' | sort | xargs sha256sum > $(GRADE_DIR)/source.sha256.new
	if cmp -s $(GRADE_DIR)/source.sha256.new $(GRADE_DIR)/source.sha256 && [ -f $(GRADE_SRC)/design.json ]; \
	then rm $(GRADE_DIR)/source.sha256.new; \
	else $(MAKE) --no-print-directory eco-copy ECO_SRC=$(GRADE_SRC) \
	  ECO_PATCHES="$(ECO_PATCHES) $(GRADE_PATCHES)" \
	  && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  core = d["clocks"][0]; assert core["port"] == "clk"; \
	  core["period_ns"] = core["target_ns"] = float(sys.argv[2]); \
	  d["flow"] = {"config": "grade/config.mk", "sdc": ["grade/constraints/func.sdc"]}; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(GRADE_SRC)/design.json $(GRADE_PERIOD) \
	  && mv $(GRADE_DIR)/source.sha256.new $(GRADE_DIR)/source.sha256; fi

#-------------------------------------------------------------------------------
# Release 1.0's pins
#-------------------------------------------------------------------------------
# grade/release_1_0_pins.txt holds release 1.0's signal pins, which
# grade/pins.tcl puts on the grade. It is committed, so that CI can place the
# grade without routing release 1.0, and must equal a fresh table from
# release 1.0's routed DEF (make finish).
grade-pins-check: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(GRADE_DIR)
	$(PYTHON) scripts/release_pins.py $(FLOW_RESULTS)/6_final.def $(GRADE_DIR)/release_1_0_pins.txt
	diff grade/release_1_0_pins.txt $(GRADE_DIR)/release_1_0_pins.txt

#-------------------------------------------------------------------------------
# Synthesis and layout
#-------------------------------------------------------------------------------
grade-synth: grade-source
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-floorplan grade-place grade-cts grade-route grade-finish: grade-synth
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_VARS)

#-------------------------------------------------------------------------------
# Path classes
#-------------------------------------------------------------------------------
# Worst setup slack and the endpoints within 100 ps of failing, by path class,
# on the routed grade at SS with the functional constraints.
GRADE_FINAL := $(GRADE_RESULTS)/6_final

grade-classes:
	LAYOUT_DEF=$(GRADE_FINAL).def LAYOUT_SPEF=$(GRADE_DIR)/flow/timing/final.spef LAYOUT_CORNER=SS \
	  LAYOUT_SDC=grade/constraints/func.sdc $(LAYOUT_RUN) $(LAYOUT_SCRIPTS)/path_classes.tcl \
	  > $(GRADE_DIR)/classes.log 2>&1 || { tail -20 $(GRADE_DIR)/classes.log; exit 1; }
	sed -n '/^PATH CLASSES/,$$p' $(GRADE_DIR)/classes.log

#-------------------------------------------------------------------------------
# Sign-off and own checks
#-------------------------------------------------------------------------------
# The own checks run on the grade's layout with its constraints, in folders
# of their own. The clock checks read the router's own SPEF, as they do on the
# releases, and the views come from the final extraction.
GRADE_CHECK_VARS = $(GRADE_VARS) SIM_DESIGN=$(GRADE_SRC)/design.json SIM_NETLIST=$(GRADE_FINAL).v \
	SCAN_STITCH_LOG=$(GRADE_DIR)/flow/logs/asap7/fluke_corr/grade/3_3_place_gp.log \
	CHECKS_SIM_DIR=build/checks_sim_grade CHECKS_DIR=build/checks_layout_grade CHECK_VIEWS=grade

GRADE_VIEW_VARS = VIEWS_DIR=build/views_grade VIEWS_LAYOUT=$(GRADE_FINAL) \
	VIEWS_SPEF=$(GRADE_DIR)/flow/timing/final.spef VIEWS_REFERENCE=build/views/fluke_corr.lef

# The abstract is held to release 1.0's, so views-base must have run.
views-grade:
	$(MAKE) --no-print-directory view-set $(GRADE_VARS) $(GRADE_VIEW_VARS)

# The grade's bench reads the cases of release 1.1's copy (the change patch
# names that folder), so the copy is made first.
grade-checks: eco-source grade-source
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_VARS)

# The [frozen] table compares with release 1.0's routed DEF, so release 1.0
# must be built first (make finish).
grade-signoff: eco-source grade-finish
	status=0; \
	signoff run $(GRADE_TOML) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-edges-1ns || status=1; \
	$(MAKE) --no-print-directory grade-mutants || status=1; \
	exit $$status

# The bench alone at 909 ps, as CI runs it
grade-bench: eco-source grade-source
	signoff run $(GRADE_TOML) -j $(JOBS) --only lock,design,bench --out build/signoff/grade_bench

# The bench, its coverage and the mutants at 909 ps. The bench reads the
# cases of release 1.1's copy.
grade-function: eco-source grade-source
	signoff run $(GRADE_TOML) -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/grade_function

# The threshold run alone on the grade's bench at the grade's period, for the
# planted faults of the bench patch: its compare-edge group prints the ring
# and clk periods, and the trials their edges.
GRADE_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(GRADE_SRC)/design.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))') $(wildcard $(GRADE_SRC)/rtl/models/*.sv) $(CELLS_SEQ)

grade-threshold: eco-source grade-source
	mkdir -p $(GRADE_DIR)/threshold
	$(SIMULATE) --top fluke_corr_tb $(GRADE_BENCH_FILES) +test=threshold +period_ns=$(GRADE_PERIOD) \
	  > $(GRADE_DIR)/threshold/threshold.log 2>&1; \
	code=$$?; grep -E '^(RUN|RESET|NOTE|ERROR|GROUP|SUMMARY|BENCH)' $(GRADE_DIR)/threshold/threshold.log; \
	[ $$code -eq 0 ] && grep -q '^BENCH PASS' $(GRADE_DIR)/threshold/threshold.log \
	  && ! grep -q -E '^(ERROR|%Error)|BENCH FAIL' $(GRADE_DIR)/threshold/threshold.log \
	  || { echo "FAIL grade threshold run"; exit 1; }
	echo "PASS grade threshold run"

# At 1.0 ns the grade's patched bench must run the threshold run's compare
# edge trials edge for edge as release 1.1's bench does: both runs pass, and
# their trial edges and measured lead are the same lines.
ECO_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))') $(wildcard $(ECO_SRC)/rtl/models/*.sv) $(CELLS_SEQ)

grade-edges-1ns: eco-source grade-source
	$(PYTHON) scripts/edge_compare.py --simulate "$(SIMULATE) --top fluke_corr_tb" \
	  --plusargs "+test=threshold +period_ns=1.0" --out $(GRADE_DIR)/edges_1ns \
	  --bench release_1_1 $(ECO_BENCH_FILES) --bench grade $(GRADE_BENCH_FILES)

# The directed mutants of the change on the grade's patched bench at 909 ps
grade-mutants: eco-source grade-source
	$(PYTHON) scripts/eco_mutants.py --list $(ECO_MUTANTS) --design $(GRADE_SRC)/design.json \
	  --source $(GRADE_SRC) --out $(GRADE_DIR)/mutants --simulate "$(SIMULATE)" \
	  --extra $(CELLS_SEQ) --first +test=threshold --jobs $(ECO_MUTANTS_JOBS)

# The grade's constraints and taps on its placed design
grade-early: grade-place
	signoff run $(GRADE_TOML) -j $(JOBS) --early $(GRADE_RESULTS)/3_place.odb.def \
	  --out build/signoff/grade_early

# Routed placement of the grade, and the global-route overflow after the last
# repair before detailed routing, into runs/
grade-pictures:
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(GRADE_FINAL).def $(PICTURE_DIR)/layout_grade.png \
	  --lef $(PICTURE_LEFS)
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(GRADE_FINAL).def $(PICTURE_DIR)/congestion_grade.png \
	  --lef $(PICTURE_LEFS) \
	  --congestion $(GRADE_DIR)/flow/reports/asap7/fluke_corr/grade/congestion_post_repair_timing.rpt
