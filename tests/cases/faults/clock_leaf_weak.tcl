#===============================================================================
# clock_leaf_weak.tcl  Swap every leaf clock buffer to BUFx2
#===============================================================================
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set start [string first "\nCOMPONENTS " $text]
set end   [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "clock_leaf_weak: $path has no COMPONENTS section"
    exit 1
}
set section [string range $text $start $end]
set swapped [regsub -all {(\n\s*- clkbuf_leaf_\S+ )BUF\w+_ASAP7_75t_(\w+) } $section \
                 {\1BUFx2_ASAP7_75t_\2 } section]
if {$swapped == 0} {
    puts stderr "clock_leaf_weak: no leaf clock buffer in $path"
    exit 1
}
write_text $path [string replace $text $start $end $section]
puts "clock_leaf_weak: $swapped leaf clock buffers swapped to BUFx2"
