# =============================================================================
# acc_lane.mk
# Build and run the accumulate lane testbench
# =============================================================================

ACC_LANE_DIR  ?= build/unit/acc_lane
ACC_LANE_RTL  ?= rtl/fc_lane_power.sv rtl/fc_lane.sv
ACC_LANE_TB   := tb/unit/acc_lane_tb.sv
ACC_LANE_SEED ?= 1

.PHONY: acc_lane
acc_lane: $(ACC_LANE_DIR)/Vacc_lane_tb
	$(ACC_LANE_DIR)/Vacc_lane_tb +verilator+seed+$(ACC_LANE_SEED)

$(ACC_LANE_DIR)/Vacc_lane_tb: $(ACC_LANE_RTL) $(ACC_LANE_TB) tb/unit/acc_lane.mk
	mkdir -p $(ACC_LANE_DIR)
	verilator --binary --timing \
	  -j 2 --top-module acc_lane_tb -Mdir $(ACC_LANE_DIR) \
	  $(ACC_LANE_RTL) $(ACC_LANE_TB)
