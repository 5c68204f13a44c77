#===============================================================================
# macro_off_grid.tcl  Move the code store half a row off the grid
#===============================================================================
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

set rows    [regexp -all -inline -line {^ROW \S+ \S+ -?\d+ (-?\d+) } $text]
set heights [lsort -integer -unique [lmap {whole y} $rows {set y}]]
if {[llength $heights] < 2} {
    puts stderr "macro_off_grid: $path has fewer than two lines of rows"
    exit 1
}
set offset [expr {([lindex $heights 1] - [lindex $heights 0]) / 2}]

set pattern {\n\s*- u_code_mem\.u_ram \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+ ;}
if {![regexp $pattern $text old x y]} {
    puts stderr "macro_off_grid: u_code_mem.u_ram is not placed in $path"
    exit 1
}
set moved [expr {$y + $offset}]
regsub {\( -?\d+ -?\d+ \)} $old "( $x $moved )" new
write_text $path [replace_once $text $old $new]
puts "macro_off_grid: u_code_mem.u_ram moved from ( $x $y ) to ( $x $moved )"
