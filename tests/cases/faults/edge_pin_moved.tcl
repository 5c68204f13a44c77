#===============================================================================
# edge_pin_moved.tcl  Move an east pin three tracks south
#===============================================================================
# ft_out[0] is the lowest feedthrough pin, so three M6 tracks below it no
# other pin is hit and only its height is wrong.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

if {![regexp {\nTRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER M6 ;} $text -> pitch]} {
    puts stderr "edge_pin_moved: $path has no horizontal M6 tracks"
    exit 1
}
set pattern {\n\s*- ft_out\[0\] \+ NET ft_out\[0\] [^;]*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;}
if {![regexp $pattern $text old x y orient]} {
    puts stderr "edge_pin_moved: ft_out\[0\] is not placed in $path"
    exit 1
}
set moved [expr {$y - 3 * $pitch}]
regsub {\( -?\d+ -?\d+ \) \w+ ;$} $old "( $x $moved ) $orient ;" new
write_text $path [replace_once $text $old $new]
puts "edge_pin_moved: ft_out\[0\] moved from ( $x $y ) to ( $x $moved )"
