#===============================================================================
# reset_sync_open.tcl  Leave the ring reset synchronizer input open
#===============================================================================
# The D pin of the first stage of the ring domain's reset synchronizer is
# disconnected in the netlist, so the ring domain never sees its reset.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set pattern {\n\s*\w+\s+(\\u_ring_rst\.u_sync\.stage1_q\S*)\s+\([^;]*\);}
if {![regexp $pattern $text old name]} {
    puts stderr "reset_sync_open: no ring reset synchronizer in $path"
    exit 1
}
if {![regsub {\.D\(\s*(\\\S+|[^\s()]+)\s*\)} $old {.D()} new]} {
    puts stderr "reset_sync_open: $name has no D connection"
    exit 1
}
write_text $path [replace_once $text $old $new]
puts "reset_sync_open: D of $name left open"
