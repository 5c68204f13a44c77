#===============================================================================
# capture_view_missing.tcl  Hand-off view set without the capture mode file
#===============================================================================
set path [lindex $argv 0]
if {![file exists $path]} {
    puts stderr "capture_view_missing: $path is missing"
    exit 1
}
file delete $path
puts "capture_view_missing: $path deleted"
