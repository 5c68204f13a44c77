# FLUKE-CORR correlator bank, narrow derivative: limits from the specification
kind = "block"
kit  = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 4.0, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.0              # crossings into the core domain and asynchronous resets

# clocks, functional mode and at-speed capture
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# sample input, west
[[timing.port]]
name      = "smp_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# feedthrough, west to east
[[timing.port]]
name     = "ft_in*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.450]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "ft_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# detections, north
[[timing.port]]
name      = "det_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# register ring, north
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "capture"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# scan, south
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# throughput: cycles per two-pixel code period in the sustained workload
[[goal]]
figure = "bench_period_cycles"
max    = 6144

# outline: release 1.0's height of 140.13 um, at most 190.5 um wide
[[goal]]
figure = "die_area_um2"
max    = 26700

# power over the eight steady periods of the sustained workload at 1.0 GHz:
# release 1.1's about 75 mW there, less about 10.8 mW of macro clock energy in
# cycles without an access, plus 4%
[[goal]]
figure = "power_mw"
max    = 67
