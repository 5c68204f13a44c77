#===============================================================================
# liberty_semicolon.tcl  Drop the semicolon of one Liberty attribute
#===============================================================================
# The first pin direction of the cell loses its semicolon, which a strict
# Liberty reader refuses while a lenient one reads on.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set cell [string first "cell (" $text]
if {$cell < 0 || ![regexp -start $cell -indices {\n\s*direction\s*:\s*\w+\s*(;)} $text -> semicolon]} {
    puts stderr "liberty_semicolon: $path has no cell with a pin direction"
    exit 1
}
set line [expr {[regexp -all "\n" [string range $text 0 [lindex $semicolon 0]]] + 1}]
write_text $path [string replace $text {*}$semicolon ""]
puts "liberty_semicolon: semicolon removed from the pin direction on line $line"
