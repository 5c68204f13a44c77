#===============================================================================
# tools.mk  Tool commands for synthesis and layout
#===============================================================================
# Included by flow/flow.mk, which sets SYNTH_DIR, FLOW_SDC, RTL_FILES and
# FLOW_THREADS before this file is read.

#-------------------------------------------------------------------------------
# Synthesis: gatesyn, slow corner
#-------------------------------------------------------------------------------
SYNTH_NETLIST := $(SYNTH_DIR)/fluke_corr.v

$(SYNTH_NETLIST): tools/synth.tcl $(FLOW_SDC) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/synth.log

#-------------------------------------------------------------------------------
# Layout: laypnr runs every stage of the flow in place of openroad
#-------------------------------------------------------------------------------
# The routed layout gets one more repair on extracted wires, with laypnr's
# own command for it, before fill.
LAYOUT_EXE   := /usr/local/bin/laypnr
LAYOUT_HOOKS := tools/route_eco.tcl
LAYOUT_TOOLS := OPENROAD_EXE=$(LAYOUT_EXE) \
	POST_DETAIL_ROUTE_TCL=$(abspath tools/route_eco.tcl)

#-------------------------------------------------------------------------------
# Functional ECO: laypnr's netlist update and routed repair
#-------------------------------------------------------------------------------
ECO_TOOLS := ECO_NETLIST_TCL=$(abspath tools/eco_netlist.tcl) \
	ECO_REPAIR_TCL=$(abspath tools/route_eco.tcl)

# The netlist update's summary lines, which the ECO prints after its own
ECO_TOOL_LINES := ECO-00
