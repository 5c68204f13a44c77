#===============================================================================
# slice_register_moved.tcl  Move one accumulator register out of its slice
#===============================================================================
# The first accumulator word register of a lane is moved about 10 um toward
# the middle of the die, onto another row, as a legalizer that ignored its
# slice might leave it.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu] ||
    ![regexp {DIEAREA \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)} $text -> y0 y1]} {
    puts stderr "slice_register_moved: $path has no units or rectangular DIEAREA"
    exit 1
}
set pattern {\n\s*- (u_lane\d\.word_q\S*) \S+ \+ PLACED \( (-?\d+) (-?\d+) \) \w+ ;}
if {![regexp $pattern $text old name x y]} {
    puts stderr "slice_register_moved: no placed accumulator register in $path"
    exit 1
}
set rows  [regexp -all -inline -line {^ROW \S+ \S+ -?\d+ (-?\d+) } $text]
set lines [lsort -integer -unique [lmap {whole row} $rows {set row}]]
set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
set step  [expr {round(10.0 * $dbu / $pitch) * $pitch * ($y < ($y0 + $y1) / 2 ? 1 : -1)}]
set moved [expr {$y + $step}]
regsub {\( -?\d+ -?\d+ \)} $old "( $x $moved )" new
write_text $path [replace_once $text $old $new]
puts "slice_register_moved: $name moved from ( $x $y ) to ( $x $moved )"
