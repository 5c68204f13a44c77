#===============================================================================
# fluke_corr_narrow.toml  Sign-off of the narrow bank (release 4.0)
#===============================================================================
# The low-power bank's design, bench and power window in an outline of
# release 1.0's height and at most 190.5 um wide. The netlist and layout are
# the derivative's own, under build/narrow (make narrow-finish).
include = ["signoff/fluke_corr_narrow.limits.toml", "signoff/fluke_corr_lp_design.toml"]
name    = "fluke_corr_narrow"

[files]
synth = "build/narrow/synth/fluke_corr.v"
def   = "build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def"
gds   = "build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.gds"

#-------------------------------------------------------------------------------
# Power over the steady periods
#-------------------------------------------------------------------------------
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

#-------------------------------------------------------------------------------
# Ports and pin order kept from release 1.0
#-------------------------------------------------------------------------------
# The outline is new, so pins and outline are not held. The west and east
# pins keep their layers, shapes and heights, which make narrow-edge-pins
# checks, and every edge keeps release 1.0's order.
[frozen]
start  = "build/flow/results/asap7/fluke_corr/base/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the chip's row of banks keeps release 1.0's ports and the order of the pins on every edge, so its wiring between banks stays as it is"

#-------------------------------------------------------------------------------
# Planted faults of what the derivative adds
#-------------------------------------------------------------------------------
# Two north pins swapped on the routed DEF must fail the kept pin order.
[[fault]]
name  = "narrow_pin_order_swapped"
build = "tclsh tests/cases/faults/pin_order_swapped.tcl build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def"
fails = "frozen"
needs = ["build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def",
         "build/flow/results/asap7/fluke_corr/base/6_final.def"]

# An east pin three tracks off release 1.0's height must fail the own check
# of the west and east pins.
[[fault]]
name    = "narrow_east_pin_moved"
build   = "tclsh tests/cases/faults/edge_pin_moved.tcl build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def"
command = "make --no-print-directory narrow-edge-pins"
says    = "FAIL  east pin ft_out[0]"
needs   = ["build/narrow/flow/results/asap7/fluke_corr/narrow/6_final.def",
           "build/flow/results/asap7/fluke_corr/base/6_final.def"]
