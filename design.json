{
  "top": "fluke_corr",
  "files": [
    "rtl/fc_eng_pkg.sv",
    "rtl/fc_sync2.sv",
    "rtl/fc_reset_sync.sv",
    "rtl/fc_clock_gate.sv",
    "rtl/fc_ram_256x128.sv",
    "rtl/fc_ram_64x256.sv",
    "rtl/fc_regfile_128x64.sv",
    "rtl/fc_feedthrough.sv",
    "rtl/fc_ring_node.sv",
    "rtl/fc_regfile.sv",
    "rtl/fc_capture.sv",
    "rtl/fc_eng_sequencer.sv",
    "rtl/fc_eng_read_addr.sv",
    "rtl/fc_eng_write_addr.sv",
    "rtl/fc_eng_transpose.sv",
    "rtl/fc_eng_scale.sv",
    "rtl/fc_eng_butterfly.sv",
    "rtl/fc_eng_twiddle_rom.sv",
    "rtl/fc_eng_twiddle.sv",
    "rtl/fc_eng_cmul.sv",
    "rtl/fc_eng_code_select.sv",
    "rtl/fc_eng_operand.sv",
    "rtl/fc_engine.sv",
    "rtl/fc_lane_power.sv",
    "rtl/fc_lane.sv",
    "rtl/fc_peak_search.sv",
    "rtl/fluke_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fluke_corr_tb",
    "files": [
      "tb/fluke_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=integ1",
      "+test=integ256",
      "+test=weak_return",
      "+test=neighbors",
      "+test=ties",
      "+test=bypass",
      "+test=framing",
      "+test=code_reload",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fluke_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
