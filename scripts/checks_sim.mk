#===============================================================================
# checks_sim.mk  Scan shift, reset and clock gating simulations
#===============================================================================
include tools/sim.mk

FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
CHECKS_SIM_DIR ?= build/checks_sim
SIM_RESULTS    ?= build/flow/results/asap7/fluke_corr/base
SIM_LOGS       ?= build/flow/logs/asap7/fluke_corr/base
SIM_NETLIST    ?= $(SIM_RESULTS)/6_final.v

# The sources are those named by SIM_DESIGN. The SRAM models and the gating
# bench are taken from the folder that holds it.
SIM_DESIGN     ?= design.json
SIM_ROOT       := $(filter-out ./,$(dir $(SIM_DESIGN)))
SIM_RTL        ?= $(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_SRAMS      := $(wildcard $(SIM_ROOT)rtl/models/*.sv)

.PHONY: scan-shift scan-table xreset xreset-rtl xreset-netlist gating

#-------------------------------------------------------------------------------
# Cell models
#-------------------------------------------------------------------------------
# The kit has Verilog for its RVT cells only. The LVT and SLVT cells behave
# the same, so run-time copies of the models are made under their names.
CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_COPIES := build/checks_sim/cells
CELLS_RVT   := $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v)
CELLS_SEQ   := $(filter %_SEQ_RVT_TT_220101.v,$(CELLS_RVT))
CELLS_OTHER := $(foreach vt,L SL,\
	$(patsubst $(CELL_DIR)/%.v,$(CELL_COPIES)/%_$(vt).v,$(CELLS_RVT)))
CELLS       := $(CELLS_RVT) $(CELLS_OTHER)

$(CELL_COPIES)/%_L.v: $(CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_COPIES)/%_SL.v: $(CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

#-------------------------------------------------------------------------------
# Scan shift on the routed netlist
#-------------------------------------------------------------------------------
# The stitched length of every chain is read from the placement log and
# compared with the length that the shift measures.
SCAN_STITCH_LOG ?= $(SIM_LOGS)/3_3_place_gp.log
SCAN_RUN_LOG    := $(CHECKS_SIM_DIR)/scan_shift/scan_shift.log
SCAN_LENGTHS     = $$(sed -n 's/^Scan chain \([0-9]*\): \([0-9]*\) registers$$/+stitched\1=\2/p' \
	$(SCAN_STITCH_LOG))

scan-shift: $(SIM_NETLIST) $(SCAN_STITCH_LOG) $(CELLS_OTHER)
	mkdir -p $(dir $(SCAN_RUN_LOG))
	$(SIMULATE_GATES) --top scan_shift_tb $(SIM_NETLIST) $(SIM_SRAMS) $(CELLS) \
	  scripts/scan_shift/scan_shift_tb.sv $(SCAN_LENGTHS) > $(SCAN_RUN_LOG) 2>&1 \
	  || { grep -E '^CHAIN|FAIL' $(SCAN_RUN_LOG) || tail -20 $(SCAN_RUN_LOG); exit 1; }
	grep -E '^(CHAIN|PASS)' $(SCAN_RUN_LOG)

#-------------------------------------------------------------------------------
# Scan chain table of the integration notes
#-------------------------------------------------------------------------------
# The table is traced from the routed netlist and names the run that made it,
# so SCAN_RUN must be given (make scan-table SCAN_RUN=flow-5).
SCAN_TABLE ?= doc/scan_chains.rst
SCAN_RUN   ?=

scan-table: $(SIM_NETLIST)
	@[ -n "$(SCAN_RUN)" ] || { echo "FAIL scan table: name the layout run, e.g. SCAN_RUN=flow-5"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_table.py --netlist $(SIM_NETLIST) \
	  --run $(SCAN_RUN) --output $(SCAN_TABLE)

#-------------------------------------------------------------------------------
# Four-state reset on the RTL and the routed netlist
#-------------------------------------------------------------------------------
# The RTL instantiates the kit's clock gate, so its cell model comes along.
# Both run at the core clock period of SIM_DESIGN, and hold the core in reset
# for the specification's minimum at that period.
XRESET_RTL_LOG     := $(CHECKS_SIM_DIR)/xreset/rtl.log
XRESET_NETLIST_LOG := $(CHECKS_SIM_DIR)/xreset/netlist.log
XRESET_PERIOD       = $(shell python3 -c \
	'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

xreset: xreset-rtl xreset-netlist

xreset-rtl:
	mkdir -p $(dir $(XRESET_RTL_LOG))
	$(SIMULATE) --top xreset_tb $(SIM_RTL) $(SIM_SRAMS) $(CELLS_SEQ) \
	  scripts/xreset/xreset_tb.sv +design=rtl +period_ns=$(XRESET_PERIOD) > $(XRESET_RTL_LOG) 2>&1 \
	  || { grep FAIL $(XRESET_RTL_LOG) || tail -20 $(XRESET_RTL_LOG); exit 1; }
	grep -E '^(RESET|READ|SUMMARY|PASS)' $(XRESET_RTL_LOG)

xreset-netlist: $(SIM_NETLIST) $(CELLS_OTHER)
	mkdir -p $(dir $(XRESET_NETLIST_LOG))
	$(SIMULATE_GATES) --top xreset_tb $(SIM_NETLIST) $(SIM_SRAMS) $(CELLS) \
	  scripts/xreset/xreset_tb.sv +design=netlist +period_ns=$(XRESET_PERIOD) > $(XRESET_NETLIST_LOG) 2>&1 \
	  || { grep FAIL $(XRESET_NETLIST_LOG) || tail -20 $(XRESET_NETLIST_LOG); exit 1; }
	grep -E '^(RESET|READ|SUMMARY|PASS)' $(XRESET_NETLIST_LOG)

#-------------------------------------------------------------------------------
# Clock gating on the RTL
#-------------------------------------------------------------------------------
# The top-level testbench runs once for each entry of design.json, with a
# probe on every clock gate cell. It runs from the project's root, as the
# sign-off bench does: release 1.0's bench reads tests/cases there, and the
# patched copy's bench names the folder of the cases that its model wrote.
GATING_DIR    := $(CHECKS_SIM_DIR)/gating
GATING_TB     := $(addprefix $(SIM_ROOT)tb/,fluke_corr_tb.sv gating/gating_pkg.sv gating/gate_probe.sv \
                 gating/gating_monitor.sv gating/fluke_corr_gating_tb.sv)
GATING_FILES   = $(abspath $(SIM_RTL) $(SIM_SRAMS) $(GATING_TB)) $(CELLS_SEQ)
GATING_PERIOD  = $(shell python3 -c \
	'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

gating:
	$(PYTHON) scripts/gating_runs.py --design $(SIM_DESIGN) --period $(GATING_PERIOD) \
	  --simulate "$(SIMULATE) --top fluke_corr_gating_tb" --out $(GATING_DIR) $(GATING_FILES)
