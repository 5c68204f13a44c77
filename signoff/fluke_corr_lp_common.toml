#===============================================================================
# fluke_corr_lp_common.toml  Low-power bank: all but the power window
#===============================================================================
# Laid out from scratch with release 1.0's outline and pins. The source
# copy, netlist and layout are the derivative's own, under build/lp (make
# lp-finish). Its bench carries lp/patches/tb_gating.patch, whose workload
# run prints the steady window that power is measured over.
include = ["signoff/fluke_corr_lp.limits.toml", "signoff/fluke_corr_lp_design.toml"]

[files]
synth = "build/lp/synth/fluke_corr.v"
def   = "build/lp/flow/results/asap7/fluke_corr/lp/6_final.def"
gds   = "build/lp/flow/results/asap7/fluke_corr/lp/6_final.gds"

#-------------------------------------------------------------------------------
# Abstract kept from release 1.0
#-------------------------------------------------------------------------------
# The derivative is a drop-in for release 1.1: the same ports, pins, pin
# order and outline. Cells and wiring are its own.
[frozen]
start  = "build/flow/results/asap7/fluke_corr/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative's abstract must equal release 1.0's, so that the chip takes it unchanged"

#-------------------------------------------------------------------------------
# Planted faults of what the derivative adds
#-------------------------------------------------------------------------------
# A pin moved on the routed DEF must fail the [frozen] check.
[[fault]]
name  = "lp_pin_moved_from_release_1_0"
build = "tclsh tests/cases/faults/pin_wrong_edge.tcl build/lp/flow/results/asap7/fluke_corr/lp/6_final.def"
fails = "frozen"
needs = ["build/lp/flow/results/asap7/fluke_corr/lp/6_final.def",
         "build/flow/results/asap7/fluke_corr/base/6_final.def"]

# The bench patch of release 3.0: the code store's gate held open must fail
# the gating check by access, and so must a gate that misses the loader's
# writes.
[[fault]]
name    = "lp_gate_held_open"
patch   = "tests/cases/faults/lp_gate_held_open.patch"
command = "make --no-print-directory lp-gating-one"
says    = "u_code_mem.u_cg: gated clock edge without an access"

[[fault]]
name    = "lp_gate_closed_on_access"
patch   = "tests/cases/faults/lp_gate_closed_on_access.patch"
command = "make --no-print-directory lp-gating-one"
says    = "u_code_mem.u_cg: access without a gated clock edge"

# A mutant that changes nothing must survive the directed mutants of the
# memory clock gates, so that their check fails.
[[fault]]
name    = "lp_mutant_that_changes_nothing"
patch   = "tests/cases/faults/lp_mutant_no_change.patch"
command = "make --no-print-directory lp-mutants"
says    = "FAIL lp mutants"
