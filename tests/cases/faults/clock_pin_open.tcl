#===============================================================================
# clock_pin_open.tcl  Take one register's clock pin off its tree
#===============================================================================
# One CLK pin is removed from the first clock tree net of the layout, as an
# edit that drops a connection would leave it.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set start [string first "\nNETS " $text]
set pattern {\n\s*- clknet_\S+ [^;]*?( \( (\S+) CLK \))}
if {$start < 0 || ![regexp -start $start -indices $pattern $text -> term name]} {
    puts stderr "clock_pin_open: no register clock pin on a tree net in $path"
    exit 1
}
set register [string range $text {*}$name]
set text     [string replace $text {*}$term ""]
write_text $path $text
puts "clock_pin_open: $register/CLK removed from its clock net"
