#===============================================================================
# scan_pin_open.tcl  Open one scan input in a layout
#===============================================================================
# The SI pin of one scan register is removed from its net, as an edit that
# drops a connection would leave it, so its chain no longer reaches the
# scan output.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set start [string first "\nNETS " $text]
set pattern {( \( (\S+) SI \))}
if {$start < 0 || ![regexp -start $start -indices $pattern $text -> term name]} {
    puts stderr "scan_pin_open: no scan input on a net in $path"
    exit 1
}
set register [string range $text {*}$name]
write_text $path [string replace $text {*}$term ""]
puts "scan_pin_open: $register/SI removed from its net"
