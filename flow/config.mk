#===============================================================================
# config.mk  Layout flow settings for fluke_corr on ASAP7
#===============================================================================
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_TCL    := $(PROJECT_DIR)/flow
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF = $(PLATFORM_DIR)/lef

#-------------------------------------------------------------------------------
# Design and libraries
#-------------------------------------------------------------------------------
export DESIGN_NAME         = fluke_corr
export DESIGN_NICKNAME     = fluke_corr
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/fluke_corr.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# LVT first: it gives the taps, fill, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SRAMS = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(PLATFORM_LEF)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_LIB)/$(macro).lib)

# Setup is repaired at SS and hold at FF in every stage.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL  = $(FLOW_TCL)/die.tcl
export FOOTPRINT_TCL      = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_swap.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export PDN_TCL            = $(FLOW_TCL)/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
# Timing-driven placement weights the nets of the one-cycle multiplier and
# accumulate stages, which hold nearly all the setup misses after placement.
# A target density a little above the placed 56% keeps each lane's logic in
# its channel instead of spreading it into the open rows under the working
# store.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pin placement step places pins by the netlist's connectivity, so every
# signal pin is put back where release 1.0 first had it (flow-5, the table
# that grade/pins.tcl reads, which runs flow/slices.tcl first). A layout made
# from a changed netlist then keeps the abstract that the chip holds.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/grade/pins.tcl

# The two combinational port paths get strong output buffers at their pins,
# and the gate in front of each beside it (grade/port_paths.tcl, which
# stitches the scan chains first with flow/scan_stitch.tcl).
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/grade/port_paths.tcl

# Ports are buffered with BUFx4f at placement. Repair sizes most of them
# down later, but the port paths start from stronger drivers: in two pairs of
# runs the worst one (rst_n to det_tvalid) gained 9 to 11 ps at SS.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4f_ASAP7_75t_R

#-------------------------------------------------------------------------------
# Clock tree
#-------------------------------------------------------------------------------
# Repair waits for POST_CTS_TCL, which first reads the constraints again so
# that the port budgets count from the built tree. Hold is padded by 10 ps
# beyond the SDC's 8 ps, for the estimate against extracted wires and for the
# parent's own view of the block.
export PRE_CTS_TCL            = $(FLOW_TCL)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_TCL)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

#-------------------------------------------------------------------------------
# Routing and finishing
#-------------------------------------------------------------------------------
# Routing stays on M2 to M7 (above). Fill cells go in after detailed routing.
# Hold at the fast corner loses up to 7 ps from the global-route estimate to
# the routed wires, so the routed layout is repaired once more on extracted
# parasitics to the same 10 ps. The router's own extraction reads long port
# wires up to 10 ps faster than sign-off does, hence the setup margin.
export ECO_HOLD_MARGIN      = 10
export ECO_SETUP_MARGIN     = 10
export PRE_FINAL_REPORT_TCL = $(FLOW_TCL)/final_pre.tcl
export GDS_ALLOW_EMPTY      = fake.*
