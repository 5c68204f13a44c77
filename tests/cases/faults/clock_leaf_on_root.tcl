#===============================================================================
# clock_leaf_on_root.tcl  Feed one leaf clock buffer from the clock port
#===============================================================================
# The input of one leaf buffer of core_clk is moved from its branch onto the
# port net, so that its registers see the clock far ahead of the others.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

# Leaf buffer that drives registers
set start   [string first "\nNETS " $text]
set pattern {\n\s*- clknet_leaf_(\d+)_clk \( clkbuf_leaf_\1_clk Y \) \( \S+ CLK \)}
if {$start < 0 || ![regexp -start $start $pattern $text -> leaf]} {
    puts stderr "clock_leaf_on_root: no leaf buffer of core_clk in $path"
    exit 1
}
set buffer clkbuf_leaf_${leaf}_clk

# Move its input
set input " ( $buffer A )"
set root  "\n    - clk ( PIN clk )"
if {[string first $input $text $start] < 0 || [string first $root $text $start] < 0} {
    puts stderr "clock_leaf_on_root: no input of $buffer or no net clk in $path"
    exit 1
}
set text [replace_once $text $input ""]
set text [replace_once $text $root "$root$input"]
write_text $path $text
puts "clock_leaf_on_root: $buffer/A moved onto net clk"
