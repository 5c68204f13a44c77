#===============================================================================
# flow.mk  Synthesis and layout targets, included by the top Makefile
#===============================================================================
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
FLOW_SDC     := constraints/flow.sdc
# A variant of the design (the 1.1 GHz grade) gives its own configuration,
# variant name, folders and constraints on make's command line, and names
# its own flow scripts in FLOW_EXTRA_SOURCES.
FLOW_CONFIG        ?= flow/config.mk
FLOW_VARIANT       ?= base
FLOW_EXTRA_SOURCES ?= grade/pins.tcl grade/port_paths.tcl grade/release_1_0_pins.txt
FUNC_SDC           ?= constraints/func.sdc
SHIFT_SDC          ?= constraints/shift.sdc
CAPTURE_SDC        ?= constraints/capture.sdc
# The behavioral SRAM models are for simulation only. Synthesis takes the
# macros from their Liberty views.
RTL_FILES    ?= $(filter-out %/models/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/tools.mk

#-------------------------------------------------------------------------------
# Layout flow
#-------------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_WORK    := $(abspath $(FLOW_DIR))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fluke_corr/$(FLOW_VARIANT)
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The netlist and constraints are handed over as the flow's own synthesis
# results, and -o keeps the flow from making them again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
	$(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOLS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Scripts that only read the finished layout
REPORT_SCRIPTS := flow/extract.tcl flow/final_timing.tcl flow/picture.tcl flow/slices_check.tcl
FLOW_SOURCES   := $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk $(LAYOUT_HOOKS) \
	$(filter-out $(REPORT_SCRIPTS),$(wildcard flow/*.tcl)) $(FLOW_EXTRA_SOURCES)

# The layout is redone when the content of an input changes, whatever the
# dates. The checksums of the inputs are compared on every call, and a change
# clears every result and hands the netlist and constraints over again.
$(FLOW_RESULTS)/flow_inputs.sha256: $(SYNTH_NETLIST) FORCE
	mkdir -p $(FLOW_RESULTS)
	sha256sum $(FLOW_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; \
	  cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  mv $@.new $@; fi

FLOW_INPUTS := $(FLOW_RESULTS)/flow_inputs.sha256

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts global-route route finish timing slice_check

synth: $(SYNTH_NETLIST)

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(FLOW_MAKE) 2_floorplan.odb.def

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place
	$(FLOW_MAKE) 3_place.odb.def

cts: $(FLOW_INPUTS)
	$(FLOW_MAKE) cts
	$(FLOW_MAKE) 4_cts.odb.def

# Global route alone, to judge a floorplan before detailed routing
global-route: $(FLOW_INPUTS)
	$(FLOW_MAKE) grt

route: $(FLOW_INPUTS)
	$(FLOW_MAKE) route
	$(FLOW_MAKE) 5_route.odb.def

finish: $(FLOW_INPUTS)
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory timing

#-------------------------------------------------------------------------------
# Final timing report
#-------------------------------------------------------------------------------
# Parasitics come from OpenROAD's extraction with the kit's rules, and each
# mode and corner is timed in a session of its own.
TIMING_DIR := $(FLOW_WORK)/timing

timing:
	mkdir -p $(TIMING_DIR)
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_SPEF=$(TIMING_DIR)/final.spef \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads $(FLOW_THREADS) \
	  flow/extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/extract.log; exit 1; }
	for mode in func shift capture; do for corner in SS TT FF; do \
	  case $$mode in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; *) sdc=$(CAPTURE_SDC);; esac; \
	  LAYOUT_CORNER=$$corner LAYOUT_SDC=$$sdc \
	  LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_SPEF=$(TIMING_DIR)/final.spef \
	  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_EXE) -no_splash -exit -threads $(FLOW_THREADS) \
	  flow/final_timing.tcl > $(TIMING_DIR)/$${mode}_$$corner.rpt 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$${mode}_$$corner.rpt; exit 1; }; \
	  echo "$$mode $$corner: $$(grep '^worst slack' $(TIMING_DIR)/$${mode}_$$corner.rpt | tr '\n' ' ')"; \
	done; done

# Flow against sign-off for the worst endpoints of the last sign-off run
SIGNOFF_TIMING ?= build/signoff/fluke_corr/timing

correlation:
	python3 scripts/layout/correlation.py --flow $(TIMING_DIR) --signoff $(SIGNOFF_TIMING)

# DEF copies of a stage's database, for the open tools and the checks
$(FLOW_RESULTS)/%.odb.def: $(FLOW_RESULTS)/%.odb
	$(FLOW_MAKE) $*.odb.def

# Scripted registers outside their bit slice, on the routed layout by default.
SLICE_DEF ?= $(FLOW_RESULTS)/6_final.def

slice_check:
	FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(SLICE_DEF) openroad -exit flow/slices_check.tcl
