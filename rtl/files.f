rtl/fc_eng_pkg.sv
rtl/fc_sync2.sv
rtl/fc_reset_sync.sv
rtl/fc_clock_gate.sv
rtl/fc_ram_256x128.sv
rtl/fc_ram_64x256.sv
rtl/fc_regfile_128x64.sv
rtl/fc_feedthrough.sv
rtl/fc_ring_node.sv
rtl/fc_regfile.sv
rtl/fc_capture.sv
rtl/fc_eng_sequencer.sv
rtl/fc_eng_read_addr.sv
rtl/fc_eng_write_addr.sv
rtl/fc_eng_transpose.sv
rtl/fc_eng_scale.sv
rtl/fc_eng_butterfly.sv
rtl/fc_eng_twiddle_rom.sv
rtl/fc_eng_twiddle.sv
rtl/fc_eng_cmul.sv
rtl/fc_eng_code_select.sv
rtl/fc_eng_operand.sv
rtl/fc_engine.sv
rtl/fc_lane_power.sv
rtl/fc_lane.sv
rtl/fc_peak_search.sv
rtl/fluke_corr.sv
