#===============================================================================
# config.mk  Layout flow settings of the 1.1 GHz grade (flow variant "grade")
#===============================================================================
# The grade is laid out with release 1.0's settings (flow/config.mk): the same
# outline, pins, macros, grid, scan and slices. It differs in its netlist and
# constraints, which are synthesized and written for core_clk at 909 ps, and
# in the closure settings below, each with the report that calls for it.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade/synth/fluke_corr.v
export SDC_FILE            = $(PROJECT_DIR)/grade/constraints/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

#-------------------------------------------------------------------------------
# Closure settings of the grade
#-------------------------------------------------------------------------------
# The combinational port paths get strong port buffers at their pins, and the
# gate in front of each beside it (port_paths.tcl, which stitches the scan
# chains first as release 1.0 does).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/grade/port_paths.tcl

# Pins go back to release 1.0's places before global placement, after the
# placement stage has placed them by the grade's connectivity (run grade-1
# failed [frozen] on 257 pins). pins.tcl runs the slice regions first.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/grade/pins.tcl
