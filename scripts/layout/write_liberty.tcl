#===============================================================================
# write_liberty.tcl  Timing view of the routed block at one corner
#===============================================================================
source [file join [file dirname [info script]] load.tcl]

set corner [string tolower $::env(LAYOUT_CORNER)]
write_timing_model -library_name fluke_corr_$corner -cell_name fluke_corr $::env(VIEW_LIBERTY)

# Semicolon of the cell area
# OpenROAD's model writer ends the cell's area line without its semicolon,
# which a strict Liberty reader refuses. Only that line is completed, so the
# view check still sees any other attribute left open.
set handle [open $::env(VIEW_LIBERTY)]
set text   [read $handle]
close $handle
set repaired [regsub -line {^([ \t]*area[ \t]*:[ \t]*[-0-9.eE+]+)[ \t]*$} $text {\1;} text]
if {$repaired > 1} {
    puts "write_liberty: $repaired area lines without a semicolon, one expected"
    exit 1
}
set handle [open $::env(VIEW_LIBERTY) w]
puts -nonewline $handle $text
close $handle
puts "write_liberty: $repaired area line completed with its semicolon"
