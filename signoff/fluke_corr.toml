#===============================================================================
# fluke_corr.toml  Sign-off configuration of the correlator bank
#===============================================================================
include = "signoff/fluke_corr.limits.toml"
design  = "design.json"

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

#-------------------------------------------------------------------------------
# Memories
#-------------------------------------------------------------------------------
# The kit's view of this macro ORs each write into the old word, so the
# project's own model stands in for it in every simulation.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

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
from     = ["u_regs.reg_rdata", "u_regs.reg_status"]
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
