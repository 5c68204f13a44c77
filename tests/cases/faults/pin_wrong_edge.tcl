#===============================================================================
# pin_wrong_edge.tcl  Move a north pin to the south edge
#===============================================================================
# det_tvalid is moved straight across the die, so it lies at the same
# distance from the south edge as it did from the north edge.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

if {![regexp {DIEAREA \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)} $text -> y0 y1]} {
    puts stderr "pin_wrong_edge: $path has no rectangular DIEAREA"
    exit 1
}
set pattern {\n\s*- det_tvalid \+ NET det_tvalid [^;]*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;}
if {![regexp $pattern $text old x y orient]} {
    puts stderr "pin_wrong_edge: det_tvalid is not placed in $path"
    exit 1
}
set south [expr {$y0 + $y1 - $y}]
regsub {\( -?\d+ -?\d+ \) \w+ ;$} $old "( $x $south ) $orient ;" new
write_text $path [replace_once $text $old $new]
puts "pin_wrong_edge: det_tvalid moved from ( $x $y ) to ( $x $south )"
