#===============================================================================
# capture_view_period.tcl  Capture view with another core_clk period
#===============================================================================
source [file join [file dirname [info script]] text_file.tcl]

lassign $argv path period
set text [read_text $path]

if {$period eq "" || ![regexp -indices {create_clock -name core_clk -period (\d+)} $text -> old]} {
    puts stderr "capture_view_period: usage PATH PERIOD, with a core_clk period in PATH"
    exit 1
}
write_text $path [string replace $text {*}$old $period]
puts "capture_view_period: core_clk period set to $period ps in $path"
