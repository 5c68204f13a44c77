#===============================================================================
# fluke_corr_1100.toml  Sign-off of the 1.1 GHz grade (releases 2.0 and 2.1)
#===============================================================================
# Release 1.1's design closed with core_clk at 909 ps, laid out from scratch
# with release 1.0's outline and pins. The source copy, netlist and layout
# are the grade's own, under build/grade (make grade-finish). From release
# 2.1 the copy's bench carries grade/patches/tb_clocking.patch, so that its
# threshold run's compare-edge trials and its core resets suit 909 ps.
include = "signoff/fluke_corr_1100.limits.toml"
design  = "build/grade/src/design.json"

[files]
synth = "build/grade/synth/fluke_corr.v"
def   = "build/grade/flow/results/asap7/fluke_corr/grade/6_final.def"
gds   = "build/grade/flow/results/asap7/fluke_corr/grade/6_final.gds"

#-------------------------------------------------------------------------------
# Modes
#-------------------------------------------------------------------------------
# Scan shift stays at 10 ns on both clocks, as in releases 1.0 and 1.1.
[[mode]]
name = "func"
sdc  = ["grade/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["grade/constraints/capture.sdc"]

#-------------------------------------------------------------------------------
# Memories
#-------------------------------------------------------------------------------
# The kit's view of this macro ORs each write into the old word, so the
# project's own model stands in for it in every simulation.
[[macro]]
name  = "fakeram_256x128"
model = ["build/grade/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/grade/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/grade/src/rtl/models/fakeram7_64x256.sv"]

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
files     = ["build/grade/src/tb/fluke_corr_tb.sv", "build/grade/src/tb/gating/gating_pkg.sv",
             "build/grade/src/tb/gating/gate_probe.sv", "build/grade/src/tb/gating/gating_monitor.sv",
             "build/grade/src/tb/gating/fluke_corr_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=integ1", "+test=integ256", "+test=weak_return",
             "+test=neighbors", "+test=ties", "+test=bypass", "+test=framing",
             "+test=code_reload", "+test=threshold", "+test=resets",
             "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]

#-------------------------------------------------------------------------------
# Abstract kept from release 1.0
#-------------------------------------------------------------------------------
# The grade is a drop-in for releases 1.0 and 1.1: the same ports, pins, pin
# order and outline. Cells and wiring are the grade's own.
[frozen]
start  = "build/flow/results/asap7/fluke_corr/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's abstract must equal release 1.0's, so that the chip takes it unchanged"

#-------------------------------------------------------------------------------
# Planted faults of what the grade adds
#-------------------------------------------------------------------------------
# A pin moved on the grade's routed DEF must fail the [frozen] check.
[[fault]]
name  = "grade_pin_moved_from_release_1_0"
build = "tclsh tests/cases/faults/pin_wrong_edge.tcl build/grade/flow/results/asap7/fluke_corr/grade/6_final.def"
fails = "frozen"
needs = ["build/grade/flow/results/asap7/fluke_corr/grade/6_final.def",
         "build/flow/results/asap7/fluke_corr/base/6_final.def"]

# The bench patch of release 2.1: the compare-edge trials with their ring left
# at 10 ns must fail the group's ratio check, and a trial planned one cycle
# late must fail its offset check.
[[fault]]
name    = "grade_edge_ring_left_at_10ns"
patch   = "tests/cases/faults/grade_edge_ring_10ns.patch"
command = "make --no-print-directory grade-threshold"
says    = "edge trials need the ring at 11 whole clk cycles"

[[fault]]
name    = "grade_edge_trial_planned_late"
patch   = "tests/cases/faults/grade_edge_trial_off.patch"
command = "make --no-print-directory grade-threshold"
says    = "trial 2: write at edge"

# A mutant that changes nothing must survive the directed mutants of the
# change on the grade's bench at 909 ps, so that their check fails.
[[fault]]
name    = "grade_mutant_that_changes_nothing"
patch   = "tests/cases/faults/eco_mutant_no_change.patch"
command = "make --no-print-directory grade-mutants"
says    = "FAIL eco mutants"

# The grade's capture view must carry the grade's own 909 ps, never release
# 1.0's period.
[[fault]]
name    = "grade_capture_view_at_release_1_0_period"
build   = "tclsh tests/cases/faults/capture_view_period.tcl build/views_grade/sdc/capture.sdc 1000"
command = "python3 scripts/layout/check_views.py build/views_grade --def build/grade/flow/results/asap7/fluke_corr/grade/6_final.def --sdc build/views_grade/run/func_model.sdc --same-abstract build/views/fluke_corr.lef"
says    = "sdc/capture.sdc gives core_clk a period of 1000.0, sdc/func.sdc 909.0"
needs   = ["build/views_grade/fluke_corr.gds", "build/views_grade/fluke_corr.lef",
           "build/views_grade/fluke_corr_ss.lib", "build/views_grade/fluke_corr_ff.lib",
           "build/views_grade/fluke_corr.v", "build/views_grade/fluke_corr.spef",
           "build/views_grade/sdc/func.sdc", "build/views_grade/sdc/shift.sdc", "build/views_grade/sdc/capture.sdc",
           "build/views_grade/slices/slices.tcl", "build/views_grade/slices/slice_map.tcl",
           "build/views_grade/run/func_model.sdc", "build/views/fluke_corr.lef",
           "build/grade/flow/results/asap7/fluke_corr/grade/6_final.def"]
release = true
