# =============================================================================
# ring.mk
# Unit testbench run for the ring node and registers
# =============================================================================

ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/ring
RTL_DIR  ?= $(ROOT)/rtl
SEED     ?= 1

SOURCES  = $(RTL_DIR)/fc_sync2.sv \
           $(RTL_DIR)/fc_reset_sync.sv \
           $(RTL_DIR)/fc_ring_node.sv \
           $(RTL_DIR)/fc_regfile.sv \
           $(ROOT)/tb/unit/ring_tb.sv

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

.PHONY: run
run: $(BUILD)/obj/Vring_tb
	$(BUILD)/obj/Vring_tb +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/obj/Vring_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 1 --top-module ring_tb \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Mdir $(BUILD)/obj $(SOURCES)
