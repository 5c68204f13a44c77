#===============================================================================
# eco.mk  Release 1.1 functional ECO on the release 1.0 layout
#===============================================================================
# Release 1.0's RTL, model, bench and scripts stay as they are. The change is
# the patches in eco/, applied to a copy in ECO_SRC, from which the patched
# design is synthesized, simulated and signed off.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl model tb tests/cases design.json

.PHONY: eco-source eco-copy

# The copy is made again when the content of a source or patch changes,
# whatever the dates, so that synthesis and layout follow only real changes.
eco-source:
	mkdir -p $(ECO_DIR)
	find rtl model tb tests/cases design.json $(ECO_PATCHES) $(FIXES_INPUTS) -type f ! -path '*__pycache__*' \
	  | sort | xargs sha256sum > $(ECO_DIR)/source.sha256.new
	if cmp -s $(ECO_DIR)/source.sha256.new $(ECO_DIR)/source.sha256 && [ -f $(ECO_SRC)/design.json ]; \
	then rm $(ECO_DIR)/source.sha256.new; \
	else $(MAKE) --no-print-directory eco-copy && mv $(ECO_DIR)/source.sha256.new $(ECO_DIR)/source.sha256; fi

# The copy's design.json names its own files, so that sign-off reads the
# patched sources. Cases are generated again by the patched model. The bench
# runs of the mended port faults (fixes/) go on last, with their cases.
eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	for patch in $(FIXES_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet --fuzz=0 < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --output $(ECO_SRC)/tests/cases
	$(PYTHON) fixes/gen_cases.py --model $(ECO_SRC)/model --output $(ECO_SRC)/tests/cases
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	  d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)

#-------------------------------------------------------------------------------
# Patched synthesis and target netlist
#-------------------------------------------------------------------------------
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_RESULTS := $(FLOW_WORK)/results/asap7/fluke_corr/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/fluke_corr/eco
ECO_RTL      = $(filter-out %/models/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

.PHONY: eco-synth eco-netlist eco-layout eco-change

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH)/fluke_corr.v SYNTH_DIR=$(ECO_SYNTH) \
	  RTL_FILES="$(ECO_RTL)"

eco-netlist: eco-synth
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) eco/scan_netlist.py --routed $(FLOW_RESULTS)/6_final.v \
	  --def $(FLOW_RESULTS)/6_final.def --synth $(ECO_SYNTH)/fluke_corr.v \
	  --output $(ECO_LAYOUT)/target.v --plan $(ECO_LAYOUT)/plan.txt

#-------------------------------------------------------------------------------
# Layout change
#-------------------------------------------------------------------------------
# The ECO runs as a variant of the flow, from a copy of release 1.0's final
# database, and the flow's last stage writes its final files and GDS. The
# chain lengths that the scan shift check expects come from the target
# netlist, so the check holds the routed netlist to the planned stitch.
ECO_FLOW = $(FLOW_MAKE) FLOW_VARIANT=eco ECO_NETLIST=$(abspath $(ECO_LAYOUT)/target.v) \
	ECO_PLAN=$(abspath $(ECO_LAYOUT)/plan.txt) $(ECO_TOOLS)

ECO_LAYOUT_INPUTS = $(ECO_LAYOUT)/target.v $(ECO_LAYOUT)/plan.txt eco/eco.tcl flow/config.mk \
	tools/eco_netlist.tcl tools/route_eco.tcl $(FLOW_RESULTS)/6_final.odb

# Redone when the content of an input changes.
eco-layout: eco-netlist
	sha256sum $(ECO_LAYOUT_INPUTS) > $(ECO_LAYOUT)/inputs.sha256.new
	if cmp -s $(ECO_LAYOUT)/inputs.sha256.new $(ECO_LAYOUT)/inputs.sha256 && [ -f $(ECO_LAYOUT)/eco_final.gds ]; \
	then rm $(ECO_LAYOUT)/inputs.sha256.new; \
	else rm -f $(ECO_LAYOUT)/inputs.sha256 && $(MAKE) --no-print-directory eco-change \
	  && mv $(ECO_LAYOUT)/inputs.sha256.new $(ECO_LAYOUT)/inputs.sha256; fi

eco-change:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco > $(ECO_LAYOUT)/eco.log 2>&1
	[ -f $(ECO_RESULTS)/6_1_fill.odb ] || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep -E 'ECO cells|$(ECO_TOOL_LINES)' $(ECO_LAYOUT)/eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/final.log; exit 1; }
	for kind in odb def v gds spef sdc; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(ECO_LAYOUT)/eco_final.$$kind || exit 1; done
	$(PYTHON) eco/scan_netlist.py --routed $(ECO_LAYOUT)/target.v --lengths \
	  > $(ECO_LAYOUT)/scan_chains.log
	cat $(ECO_LAYOUT)/scan_chains.log

#-------------------------------------------------------------------------------
# Timing, sign-off and CI of the ECO
#-------------------------------------------------------------------------------
ECO_CONFIG := signoff/fluke_corr_eco.toml
ECO_TIMING := $(ECO_DIR)/timing

.PHONY: eco-timing eco-signoff eco-bench eco-function

eco-timing:
	$(MAKE) --no-print-directory timing FLOW_RESULTS=$(ECO_RESULTS) TIMING_DIR=$(abspath $(ECO_TIMING))

# Release 1.1's sign-off and own checks, on the ECO layout
eco-signoff: eco-layout eco-timing
	status=0; \
	signoff run $(ECO_CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory eco-mutants || status=1; \
	exit $$status

# The bench on the patched design, as CI runs it
eco-bench: eco-source
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_bench

# The bench, its coverage and the mutants on the patched design
eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco_function

# Directed mutants of the change: each line of the list is made wrong in a
# copy of the patched RTL, and some run of the bench must fail on it. The
# threshold run goes first, since it was written for the change.
ECO_MUTANTS      ?= tests/cases/eco_mutants/mutants.toml
ECO_MUTANTS_DIR  ?= $(ECO_DIR)/mutants
ECO_MUTANTS_JOBS ?= 4

.PHONY: eco-mutants
eco-mutants: eco-source
	$(PYTHON) scripts/eco_mutants.py --list $(ECO_MUTANTS) --design $(ECO_SRC)/design.json \
	  --source $(ECO_SRC) --out $(ECO_MUTANTS_DIR) --simulate "$(SIMULATE)" \
	  --extra $(CELLS_SEQ) --first +test=threshold --jobs $(ECO_MUTANTS_JOBS)

# Placement picture of the ECO layout, with the added cells in magenta
.PHONY: eco-picture
eco-picture:
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan_map.py $(ECO_LAYOUT)/eco_final.def \
	  $(PICTURE_DIR)/layout_eco.png --lef $(PICTURE_LEFS) --highlight $(ECO_REPORTS)/eco_changes.txt
