#===============================================================================
# write_abstract.tcl  LEF abstract of the routed block
#===============================================================================
source [file join [file dirname [info script]] load.tcl]

# Every layer that holds a shape is blocked in full over the block, so the
# parent routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
