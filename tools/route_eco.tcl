#===============================================================================
# route_eco.tcl  Timing repair on the routed, extracted layout
#===============================================================================
# Hold at the fast corner loses several picoseconds from the global-route
# estimate to the routed wires, most at the SRAM data inputs. The repair runs
# on extracted parasitics, routes what it changes and extracts again.
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args $::all_args
