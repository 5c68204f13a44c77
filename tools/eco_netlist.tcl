#===============================================================================
# eco_netlist.tcl  Functional change of the routed layout's netlist
#===============================================================================
# The router's own netlist update keeps every cell and wire that still serves
# and adds the gates and registers of the target netlist near their loads.
update_netlist $::env(ECO_NETLIST)
