#===============================================================================
# abstract_pin_moved.tcl  Move a north pin of a LEF abstract south
#===============================================================================
# det_tvalid is mirrored across the macro, so it keeps its layer and size and
# lies on the south edge at the distance that it had from the north edge.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

if {![regexp {\n\s*SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)\s*;} $text -> height]} {
    puts stderr "abstract_pin_moved: $path has no macro SIZE"
    exit 1
}
set start [string first "PIN det_tvalid\n" $text]
set end   [string first "END det_tvalid" $text $start]
set pin   [string range $text $start $end]
if {$start < 0 || $end < 0 || ![regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $pin \
        old x0 y0 x1 y1]} {
    puts stderr "abstract_pin_moved: $path has no rectangle for det_tvalid"
    exit 1
}
set south0 [format %.3f [expr {$height - $y1}]]
set south1 [format %.3f [expr {$height - $y0}]]
set moved  [replace_once $pin $old "RECT $x0 $south0 $x1 $south1 ;"]
write_text $path [string replace $text $start $end $moved]
puts "abstract_pin_moved: det_tvalid moved from $x0 $y0 $x1 $y1 to $x0 $south0 $x1 $south1"
