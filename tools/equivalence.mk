#===============================================================================
# equivalence.mk  Equivalence of the placed netlist with the RTL
#===============================================================================
# Included by the top Makefile after flow/flow.mk, which gives FLOW_MAKE,
# FLOW_RESULTS, SYNTH_DIR and RTL_FILES.

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQ_DIR     := $(shell mkdir -p build && readlink -f build)/eqcheck
EQ_LIBDIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_MACROS  := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(EQ_LIBDIR)/$(macro).lib)
EQ_CELLS    = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(EQ_LIBDIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
EQ_THREADS ?= 4

.PHONY: equivalence

$(FLOW_RESULTS)/3_place.odb.v: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) 3_place.odb.v

# The reference keeps the ICG cell and the macros as boxes of their Liberty
# views. Scan is compared in functional mode only: scan_en and test_mode are
# held at 0, and scan_out is taken off both designs.
equivalence: $(FLOW_RESULTS)/3_place.odb.v $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top fluke_corr \
	  $(foreach lib,$(EQ_MACROS) $(EQ_LIBDIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib,--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/eq_netlist.py $(FLOW_RESULTS)/3_place.odb.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fluke_corr'"; \
	  echo "verilog_design2_top: 'fluke_corr'"; \
	  echo "liberty_files: [$(subst $() ,$(comma),$(foreach lib,$(EQ_CELLS) $(EQ_MACROS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(EQ_THREADS)"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || \
	  { grep -m1 Verdict eqcheck.log; exit 1; }
	grep -m1 Verdict $(EQ_DIR)/eqcheck.log | sed 's/.*Verdict/Verdict/'

#-------------------------------------------------------------------------------
# Installed tools
#-------------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
