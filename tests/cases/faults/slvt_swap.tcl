#===============================================================================
# slvt_swap.tcl  Swap every RVT cell of a layout to SLVT
#===============================================================================
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set start [string first "\nCOMPONENTS " $text]
set end   [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "slvt_swap: $path has no COMPONENTS section"
    exit 1
}
set section [string range $text $start $end]
set swapped [regsub -all {(\n\s*- \S+ \w+_ASAP7_75t_)R } $section {\1SL } section]
write_text $path [string replace $text $start $end $section]
puts "slvt_swap: $swapped RVT instances swapped to SLVT"
