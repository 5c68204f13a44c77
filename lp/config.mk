#===============================================================================
# config.mk  Layout flow settings of the low-power bank (flow variant "lp")
#===============================================================================
# The low-power bank is laid out with release 1.0's settings (flow/config.mk):
# the same outline, pins, macros, grid, scan and slices, at 1.0 ns. It
# differs in its netlist, which carries a clock gate for each macro clock pin,
# and in the clock-tree hooks, which hang each memory gate where release 1.0
# feeds the SRAM's strong clock buffer.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lp/synth/fluke_corr.v

# Pins go back to release 1.0's places before global placement (the grade's
# script and table, which run the slice regions first).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/grade/pins.tcl

# The scan chains are stitched as in release 3.0's layout lp-1. Release 1.0
# places its port paths at their edge from release 4.1 on, and the narrow
# bank and this one keep the plain stitch, with which they close.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Memory clock gates: held aside from the tree, then hung on it with the
# SRAMs' strong buffers and placed beside the macros' clock pins.
export PRE_CTS_TCL  = $(PROJECT_DIR)/lp/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/lp/cts_post.tcl
