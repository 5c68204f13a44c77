#===============================================================================
# gds_empty.tcl  Leave an empty GDS in place of the routed one
#===============================================================================
# The file is deleted before the empty one is made, so that a linked original
# keeps its data.
set path [lindex $argv 0]
if {![file exists $path]} {
    puts stderr "gds_empty: $path is missing"
    exit 1
}
file delete $path
close [open $path w]
puts "gds_empty: $path is now empty"
