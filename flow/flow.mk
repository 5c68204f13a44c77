#===============================================================================
# flow.mk  Synthesis and layout targets, included by the top Makefile
#===============================================================================
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
FLOW_SDC     := constraints/flow.sdc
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
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fluke_corr/base
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The netlist and constraints are handed over as the flow's own synthesis
# results, and -o keeps the flow from making them again. Since -o also hides
# their dates, a new netlist or SDC clears every later result by hand.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOLS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

# A changed hook or setting also clears the layout, since the flow does not
# know the hooks as prerequisites.
$(FLOW_RESULTS)/flow_scripts.stamp: $(wildcard flow/*.tcl) flow/config.mk
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
	$(FLOW_RESULTS)/flow_scripts.stamp

.PHONY: synth floorplan place cts route finish slice_check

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

route: $(FLOW_INPUTS)
	$(FLOW_MAKE) route
	$(FLOW_MAKE) 5_route.odb.def

finish: $(FLOW_INPUTS)
	$(FLOW_MAKE) finish

# Scripted registers outside their bit slice, on the routed layout by default.
SLICE_DEF ?= $(FLOW_RESULTS)/6_final.def

slice_check:
	FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(SLICE_DEF) openroad -exit flow/slices_check.tcl
