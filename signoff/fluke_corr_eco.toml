#===============================================================================
# fluke_corr_eco.toml  Sign-off of release 1.1, the ECO on release 1.0
#===============================================================================
include = "signoff/fluke_corr.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/fluke_corr.v"
def   = "build/eco/layout/eco_final.def"
gds   = "build/eco/layout/eco_final.gds"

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
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/src/rtl/models/fakeram7_64x256.sv"]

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
files     = ["build/eco/src/tb/fluke_corr_tb.sv", "build/eco/src/tb/gating/gating_pkg.sv",
             "build/eco/src/tb/gating/gate_probe.sv", "build/eco/src/tb/gating/gating_monitor.sv",
             "build/eco/src/tb/gating/fluke_corr_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=integ1", "+test=integ256", "+test=weak_return",
             "+test=neighbors", "+test=ties", "+test=bypass", "+test=framing",
             "+test=code_reload", "+test=threshold", "+test=resets",
             "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]

#-------------------------------------------------------------------------------
# Release 1.0 layout kept by the ECO
#-------------------------------------------------------------------------------
# The change sweeps the gates that only fed the old register read data and
# the ring node's data register from it, and one hold buffer on a scan path
# that a group of new registers now splits. Fill is not compared.
[frozen]
start  = "build/flow/results/asap7/fluke_corr/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_38866_", "_38868_", "_38870_", "_38872_", "_38874_", "_38876_",
          "_38878_", "_38880_", "_39191_", "_39192_", "_39193_", "_39194_",
          "_39195_", "_39196_", "_39197_", "_39198_", "_39200_", "_39201_",
          "_39202_", "_39203_", "_39204_", "_39205_", "_39206_", "_39207_",
          "_39208_", "_39238_", "_39239_", "_39247_", "_39248_", "_39250_",
          "_39255_", "_39256_", "_39260_", "_39261_", "_39264_", "_39265_",
          "_39268_", "_39269_", "_39272_", "_39273_", "_39276_", "_39277_",
          "_40001_", "hold9640"]
reason = "gates left without loads by the change of the read path and the scan stitch are removed"

[[goal]]
figure = "cells_moved"
max    = 0

# 66 registers and 190 gates of the change, up to 20 leaf clock buffers, and
# hold buffers on the new scan and register paths.
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "nets_rerouted"
max    = 1500

#-------------------------------------------------------------------------------
# Planted faults of the own checks on the ECO layout
#-------------------------------------------------------------------------------
# A mutant that changes nothing must survive the directed mutants of the
# change, so that their check fails.
[[fault]]
name    = "eco_mutant_that_changes_nothing"
patch   = "tests/cases/faults/eco_mutant_no_change.patch"
command = "make --no-print-directory eco-mutants"
says    = "FAIL eco mutants"

# Faults on the routed layout run with --release only.
[[fault]]
name    = "eco_scan_register_left_out"
build   = "tclsh tests/cases/faults/scan_skip_register.tcl build/eco/layout/eco_final.v"
command = "make --no-print-directory scan-shift SIM_NETLIST=build/eco/layout/eco_final.v SCAN_STITCH_LOG=build/eco/layout/scan_chains.log CHECKS_SIM_DIR=build/checks_sim_eco"
says    = "FAIL scan shift"
needs   = ["build/eco/layout/eco_final.v", "build/eco/layout/scan_chains.log"]
release = true

[[fault]]
name    = "abstract_pin_moved_from_release_1_0"
build   = "tclsh tests/cases/faults/abstract_pin_moved.tcl build/views/fluke_corr.lef"
command = "python3 scripts/layout/check_views.py build/views_eco --def build/eco/layout/eco_final.def --sdc build/views_eco/run/func_model.sdc --same-abstract build/views/fluke_corr.lef"
says    = "pin det_tvalid is at"
needs   = ["build/views_eco/fluke_corr.gds", "build/views_eco/fluke_corr.lef",
           "build/views_eco/fluke_corr_ss.lib", "build/views_eco/fluke_corr_ff.lib",
           "build/views_eco/fluke_corr.v", "build/views_eco/fluke_corr.spef",
           "build/views_eco/sdc/func.sdc", "build/views_eco/sdc/shift.sdc", "build/views_eco/sdc/capture.sdc",
           "build/views_eco/slices/slices.tcl", "build/views_eco/slices/slice_map.tcl",
           "build/views_eco/run/func_model.sdc", "build/views/fluke_corr.lef",
           "build/eco/layout/eco_final.def"]
release = true
