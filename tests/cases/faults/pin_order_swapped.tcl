#===============================================================================
# pin_order_swapped.tcl  Swap the places of det_tvalid and det_tready
#===============================================================================
# Both stay on the north edge with their own shapes, so only the order along
# the edge is wrong.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set places {}
foreach pin {det_tvalid det_tready} {
    set pattern "\\n\\s*- $pin \\+ NET $pin \[^;\]*\\+ (?:PLACED|FIXED) \\( (-?\\d+) (-?\\d+) \\) (\\w+) ;"
    if {![regexp $pattern $text old x y orient]} {
        puts stderr "pin_order_swapped: $pin is not placed in $path"
        exit 1
    }
    lappend places [list $old $x $y $orient]
}
lassign $places valid ready
if {[lindex $valid 1] == [lindex $ready 1]} {
    puts stderr "pin_order_swapped: det_tvalid and det_tready share an x in $path"
    exit 1
}
foreach {pin other} [list $valid $ready $ready $valid] {
    lassign $pin old
    lassign $other - x y orient
    regsub {\( -?\d+ -?\d+ \) \w+ ;$} $old "( $x $y ) $orient ;" new
    set text [replace_once $text $old $new]
}
write_text $path $text
puts "pin_order_swapped: det_tvalid now at ( [lindex $ready 1] [lindex $ready 2] ), det_tready at ( [lindex $valid 1] [lindex $valid 2] )"
