#===============================================================================
# fluke_corr.toml  Sign-off configuration of the correlator bank
#===============================================================================
include = "signoff/fluke_corr.limits.toml"

# Release 1.0's sources with the bench runs of the mended port faults
# (make fixes-source)
design  = "build/fixes/src/design.json"

[files]
synth = "build/synth/fluke_corr.v"
def   = "build/flow/results/asap7/fluke_corr/base/6_final.def"
gds   = "build/flow/results/asap7/fluke_corr/base/6_final.gds"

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
model = ["build/fixes/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/fixes/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/fixes/src/rtl/models/fakeram7_64x256.sv"]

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
files     = ["build/fixes/src/tb/fluke_corr_tb.sv", "build/fixes/src/tb/gating/gating_pkg.sv",
             "build/fixes/src/tb/gating/gate_probe.sv", "build/fixes/src/tb/gating/gating_monitor.sv",
             "build/fixes/src/tb/gating/fluke_corr_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=integ1", "+test=integ256", "+test=weak_return",
             "+test=neighbors", "+test=ties", "+test=bypass", "+test=framing",
             "+test=code_reload", "+test=resets",
             "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]

#-------------------------------------------------------------------------------
# Planted faults of the project's own checks
#-------------------------------------------------------------------------------
# Faults on the routed layout run with --release only.
[[fault]]
name    = "error_flags_without_reset"
patch   = "tests/cases/faults/regfile_errors_no_reset.patch"
command = "make --no-print-directory xreset-rtl"
says    = "FAIL xreset rtl"

[[fault]]
name    = "floorplan_under_utilization"
build   = "tclsh tests/cases/faults/floorplan_taller.tcl build/flow/results/asap7/fluke_corr/base/2_floorplan.odb.def"
command = "python3 scripts/layout/utilization.py build/flow/results/asap7/fluke_corr/base/2_floorplan.odb.def"
says    = "FAIL  floorplan utilization"
needs   = ["build/flow/results/asap7/fluke_corr/base/2_floorplan.odb.def"]

[[fault]]
name    = "detection_pin_on_south_edge"
build   = "tclsh tests/cases/faults/pin_wrong_edge.tcl build/flow/results/asap7/fluke_corr/base/3_place.odb.def"
command = "python3 scripts/check_targets.py --def build/flow/results/asap7/fluke_corr/base/3_place.odb.def --config flow/config.mk"
says    = "pin det_tvalid on the S edge, expected N"
needs   = ["build/flow/results/asap7/fluke_corr/base/3_place.odb.def"]

[[fault]]
name    = "code_store_off_row_grid"
build   = "tclsh tests/cases/faults/macro_off_grid.tcl build/flow/results/asap7/fluke_corr/base/3_place.odb.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/3_place.odb.def QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/check_placed.tcl"
says    = "macro u_code_mem.u_ram off the placement grid"
needs   = ["build/flow/results/asap7/fluke_corr/base/3_place.odb.def"]

[[fault]]
name    = "scan_register_left_out"
build   = "tclsh tests/cases/faults/scan_skip_register.tcl build/flow/results/asap7/fluke_corr/base/6_final.v"
command = "make --no-print-directory scan-shift"
says    = "FAIL scan shift"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.v"]
release = true

[[fault]]
name    = "ring_reset_synchronizer_open"
build   = "tclsh tests/cases/faults/reset_sync_open.tcl build/flow/results/asap7/fluke_corr/base/6_final.v"
command = "make --no-print-directory xreset-netlist"
says    = "FAIL xreset netlist"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.v"]
release = true

[[fault]]
name    = "cells_swapped_to_slvt"
build   = "tclsh tests/cases/faults/slvt_swap.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/slvt_share.tcl"
says    = "SLVT share FAIL"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "register_clock_pin_open"
build   = "tclsh tests/cases/faults/clock_pin_open.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def LAYOUT_SPEF=build/flow/results/asap7/fluke_corr/base/6_final.spef LAYOUT_CORNER=SS LAYOUT_SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/clock_latency.tcl"
says    = "clock latency check FAIL at SS"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.spef"]
release = true

[[fault]]
name    = "accumulator_register_out_of_slice"
build   = "tclsh tests/cases/faults/slice_register_moved.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "make --no-print-directory slice_check SLICE_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def"
says    = "registers checked, 1 outside their slice"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "routed_scan_input_open"
build   = "tclsh tests/cases/faults/scan_pin_open.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "python3 scripts/check_targets.py --routed --def build/flow/results/asap7/fluke_corr/base/6_final.def --config flow/config.mk"
says    = "does not reach scan_out"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "routed_gds_empty"
build   = "tclsh tests/cases/faults/gds_empty.tcl build/flow/results/asap7/fluke_corr/base/6_final.gds"
command = "make --no-print-directory views-base"
says    = "fluke_corr.gds is missing or empty"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.gds",
           "build/flow/results/asap7/fluke_corr/base/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.v",
           "build/flow/timing/final.spef"]
release = true

[[fault]]
name    = "leaf_clock_buffers_weak"
build   = "tclsh tests/cases/faults/clock_leaf_weak.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def LAYOUT_SPEF=build/flow/results/asap7/fluke_corr/base/6_final.spef LAYOUT_CORNER=SS LAYOUT_SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/clock_slew.tcl"
says    = "clock slew check FAIL at SS func"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.spef"]
release = true

[[fault]]
name    = "leaf_clock_buffer_on_port_net"
build   = "tclsh tests/cases/faults/clock_leaf_on_root.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def LAYOUT_SPEF=build/flow/results/asap7/fluke_corr/base/6_final.spef LAYOUT_CORNER=SS LAYOUT_SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/clock_latency.tcl"
says    = "core_clk register skew"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.spef"]
release = true

# A reverse patch that changes only a comment must survive the fault
# mutants, so that their check fails.
[[fault]]
name    = "fault_mutant_that_changes_nothing"
patch   = "tests/cases/faults/fault_mutant_no_change.patch"
command = "make --no-print-directory fault-mutants"
says    = "FAIL fault mutants: 4 of 5 caught"

[[fault]]
name    = "engine_gate_test_enable_high"
patch   = "tests/cases/faults/engine_gate_test_enable_high.patch"
command = "make gating"
says    = "gated clock edge while the bank is idle"

[[fault]]
name    = "liberty_attribute_without_semicolon"
build   = "tclsh tests/cases/faults/liberty_semicolon.tcl build/views/fluke_corr_ss.lib"
command = "python3 scripts/layout/check_views.py build/views --def build/flow/results/asap7/fluke_corr/base/6_final.def --sdc build/views/run/func_model.sdc"
says    = "attribute direction has no semicolon"
needs   = ["build/views/fluke_corr.gds", "build/views/fluke_corr.lef",
           "build/views/fluke_corr_ss.lib", "build/views/fluke_corr_ff.lib",
           "build/views/fluke_corr.v", "build/views/fluke_corr.spef",
           "build/views/sdc/func.sdc", "build/views/sdc/shift.sdc", "build/views/sdc/capture.sdc",
           "build/views/slices/slices.tcl", "build/views/slices/slice_map.tcl",
           "build/views/run/func_model.sdc",
           "build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "capture_constraints_left_out_of_views"
build   = "tclsh tests/cases/faults/capture_view_missing.tcl build/views/sdc/capture.sdc"
command = "python3 scripts/layout/check_views.py build/views --def build/flow/results/asap7/fluke_corr/base/6_final.def --sdc build/views/run/func_model.sdc"
says    = "sdc/capture.sdc is missing or empty"
needs   = ["build/views/fluke_corr.gds", "build/views/fluke_corr.lef",
           "build/views/fluke_corr_ss.lib", "build/views/fluke_corr_ff.lib",
           "build/views/fluke_corr.v", "build/views/fluke_corr.spef",
           "build/views/sdc/func.sdc", "build/views/sdc/shift.sdc", "build/views/sdc/capture.sdc",
           "build/views/slices/slices.tcl", "build/views/slices/slice_map.tcl",
           "build/views/run/func_model.sdc",
           "build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "capture_view_at_shift_period"
build   = "tclsh tests/cases/faults/capture_view_period.tcl build/views/sdc/capture.sdc 10000"
command = "python3 scripts/layout/check_views.py build/views --def build/flow/results/asap7/fluke_corr/base/6_final.def --sdc build/views/run/func_model.sdc"
says    = "sdc/capture.sdc gives core_clk a period of 10000.0"
needs   = ["build/views/fluke_corr.gds", "build/views/fluke_corr.lef",
           "build/views/fluke_corr_ss.lib", "build/views/fluke_corr_ff.lib",
           "build/views/fluke_corr.v", "build/views/fluke_corr.spef",
           "build/views/sdc/func.sdc", "build/views/sdc/shift.sdc", "build/views/sdc/capture.sdc",
           "build/views/slices/slices.tcl", "build/views/slices/slice_map.tcl",
           "build/views/run/func_model.sdc",
           "build/flow/results/asap7/fluke_corr/base/6_final.def"]
release = true

[[fault]]
name    = "leaf_clock_buffers_weak_in_capture"
build   = "tclsh tests/cases/faults/clock_leaf_weak.tcl build/flow/results/asap7/fluke_corr/base/6_final.def"
command = "env LAYOUT_DEF=build/flow/results/asap7/fluke_corr/base/6_final.def LAYOUT_SPEF=build/flow/results/asap7/fluke_corr/base/6_final.spef LAYOUT_CORNER=TT LAYOUT_SDC=constraints/capture.sdc QT_QPA_PLATFORM=offscreen FLOW_HOME=/opt/orfs/flow openroad -no_splash -no_init -threads 2 -exit scripts/layout/clock_slew.tcl"
says    = "clock slew check FAIL at TT capture"
needs   = ["build/flow/results/asap7/fluke_corr/base/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.spef"]
release = true
