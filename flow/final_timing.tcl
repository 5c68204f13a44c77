#===============================================================================
# final_timing.tcl  Worst endpoints of one mode at one corner
#===============================================================================
# One corner a session, so that no figure mixes corners. LAYOUT_CORNER,
# LAYOUT_SDC, LAYOUT_DEF and LAYOUT_SPEF name the inputs.
source [file join [file dirname [info script]] .. scripts layout load.tcl]

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
