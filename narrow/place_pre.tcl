#===============================================================================
# place_pre.tcl  Slice regions and the pin plan before global placement
#===============================================================================
# The pin placement step ahead of this one moves every pin that is not
# fixed, so the plan is placed again.
source [file join [file dirname [info script]] .. flow slices.tcl]
source [file join [file dirname [info script]] pins.tcl]
