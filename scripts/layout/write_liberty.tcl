#===============================================================================
# write_liberty.tcl  Timing view of the routed block at one corner
#===============================================================================
source [file join [file dirname [info script]] load.tcl]

set corner [string tolower $::env(LAYOUT_CORNER)]
write_timing_model -library_name fluke_corr_$corner -cell_name fluke_corr $::env(VIEW_LIBERTY)
