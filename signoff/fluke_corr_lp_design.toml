#===============================================================================
# fluke_corr_lp_design.toml  Low-power bank's design checks, any outline
#===============================================================================
# Release 1.1's design with a clock gate on each macro clock pin, at 1.0 ns.
# The low-power bank and the narrow bank share its source copy, bench,
# modes, memories, crossings, scan and port entries. Limits, layout files,
# abstract and planted faults are each configuration's own.
design = "build/lp/src/design.json"

#-------------------------------------------------------------------------------
# Modes
#-------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

#-------------------------------------------------------------------------------
# Memories
#-------------------------------------------------------------------------------
# The kit's view of this macro ORs each write into the old word, so the
# project's own model stands in for it in every simulation.
[[macro]]
name  = "fakeram_256x128"
model = ["build/lp/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/lp/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/lp/src/rtl/models/fakeram7_64x256.sv"]

#-------------------------------------------------------------------------------
# Clock-domain crossings
#-------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.reg_req"]
reason = "register request, level handshake into the core"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.reg_addr", "u_ring.reg_write", "u_ring.reg_wdata"]
gated_by = ["u_regs.u_req_sync.stage2_q"]
reason   = "held by the ring node while its request is high, taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.reg_ack", "u_core_rst.u_sync.stage2_q"]
reason = "acknowledge into the ring; the core's reset seen by the ring node"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.read_data", "u_regs.no_register"]
gated_by = ["u_ring.u_ack_sync.stage2_q"]
reason   = "held by the core while its acknowledge is high, taken after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

#-------------------------------------------------------------------------------
# Scan, added in the layout
#-------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 20 chains stitched after the floorplan"

#-------------------------------------------------------------------------------
# Ports that the specification leaves to the implementation
#-------------------------------------------------------------------------------
# The chain ends keep the sample budget in functional mode and at-speed
# capture, so that the first and last register of every chain stay timed
# there too.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "ft_in*"
modes    = ["shift"]
input_ns = [0.0, 0.450]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "ft_out*"
modes     = ["shift"]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "det_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test controls: drive only
[[timing.port]]
name    = "*clk"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "*rst_n"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_en"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

#-------------------------------------------------------------------------------
# Clock gating bench
#-------------------------------------------------------------------------------
# Probes are bound to the clock gate cells here, which the main testbench must
# not do. This bench counts for coverage and mutants but not at a release.
[[extra_bench]]
top       = "fluke_corr_gating_tb"
files     = ["build/lp/src/tb/fluke_corr_tb.sv", "build/lp/src/tb/gating/gating_pkg.sv",
             "build/lp/src/tb/gating/gate_probe.sv", "build/lp/src/tb/gating/gating_monitor.sv",
             "build/lp/src/tb/gating/fluke_corr_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=integ1", "+test=integ256", "+test=weak_return",
             "+test=neighbors", "+test=ties", "+test=bypass", "+test=framing",
             "+test=code_reload", "+test=threshold", "+test=resets",
             "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]
