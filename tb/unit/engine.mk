# =============================================================================
# engine.mk
# Unit testbench run for the transform engine
# =============================================================================

ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/engine
RTL_DIR  ?= $(ROOT)/rtl
SEED     ?= 1
PYTHON   ?= python3

ENGINE_SOURCES = $(RTL_DIR)/fc_eng_pkg.sv \
                 $(RTL_DIR)/fc_eng_twiddle_rom.sv \
                 $(RTL_DIR)/fc_eng_twiddle.sv \
                 $(RTL_DIR)/fc_eng_code_select.sv \
                 $(RTL_DIR)/fc_eng_operand.sv \
                 $(RTL_DIR)/fc_eng_scale.sv \
                 $(RTL_DIR)/fc_eng_butterfly.sv \
                 $(RTL_DIR)/fc_eng_cmul.sv \
                 $(RTL_DIR)/fc_eng_transpose.sv \
                 $(RTL_DIR)/fc_eng_read_addr.sv \
                 $(RTL_DIR)/fc_eng_write_addr.sv \
                 $(RTL_DIR)/fc_eng_sequencer.sv \
                 $(RTL_DIR)/fc_engine.sv

SOURCES  = $(ENGINE_SOURCES) \
           $(RTL_DIR)/models/fakeregfile_128x64.sv \
           $(RTL_DIR)/models/fakeram7_64x256.sv \
           $(RTL_DIR)/fc_regfile_128x64.sv \
           $(RTL_DIR)/fc_ram_64x256.sv \
           $(ROOT)/tb/unit/engine_tb.sv

# -----------------------------------------------------------------------------
# Vectors from the model
# -----------------------------------------------------------------------------

VECTORS  = $(BUILD)/vectors/seed$(SEED)

$(VECTORS)/lanes.hex: $(ROOT)/tb/unit/engine_vectors.py $(ROOT)/model/fluke_model.py
	$(PYTHON) $(ROOT)/tb/unit/engine_vectors.py --out $(VECTORS) --seed $(SEED)

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

.PHONY: run
run: $(BUILD)/obj/Vengine_tb $(VECTORS)/lanes.hex
	$(BUILD)/obj/Vengine_tb +vectors=$(VECTORS) +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/obj/Vengine_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 --top-module engine_tb \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-INITIALDLY -Mdir $(BUILD)/obj $(SOURCES)
