#===============================================================================
# config.mk  Layout settings of the narrow bank (flow variant "narrow")
#===============================================================================
# The low-power bank's netlist and clock-tree hooks in an outline 33.75 um
# narrower than release 1.0's, with its own macro row and pin plan.
include $(dir $(DESIGN_CONFIG))../lp/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/narrow/synth/fluke_corr.v

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/narrow/die.tcl
export FOOTPRINT_TCL     = $(PROJECT_DIR)/narrow/floorplan.tcl

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/narrow/place_pre.tcl
