#===============================================================================
# floorplan_taller.tcl  Grow the floorplan's die and core to the north
#===============================================================================
# Rows are added above the core, a tenth of its height, and the die grows by
# the same amount. The floorplan then holds the cells at about 48% instead of
# the 53% that the outline was derived for.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

#-------------------------------------------------------------------------------
# Rows of the two top lines
#-------------------------------------------------------------------------------
set rows [regexp -all -inline -line {^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP \d+ \d+ ;$} $text]
set heights [lsort -integer -unique [lmap row $rows {lindex $row 4}]]
if {[llength $heights] < 2} {
    puts stderr "floorplan_taller: $path has fewer than two lines of rows"
    exit 1
}
set top   [lindex $heights end]
set pitch [expr {$top - [lindex $heights end-1]}]
set added [expr {int(ceil([llength $heights] / 10.0))}]

#-------------------------------------------------------------------------------
# New rows and die
#-------------------------------------------------------------------------------
# Orientations alternate, so each new line copies the line two pitches below.
set new_rows {}
for {set line 1} {$line <= $added} {incr line} {
    set source [expr {$top - ($line % 2 ? $pitch : 0)}]
    set y      [expr {$top + $line * $pitch}]
    foreach row $rows {
        set words [split $row]
        if {[lindex $words 4] != $source} continue
        lset words 1 ROW_FAULT_[llength $new_rows]
        lset words 4 $y
        lappend new_rows [join $words]
    }
}
set last [lindex [regexp -all -inline -line -indices {^ROW .*;$} $text] end]
set text [string replace $text [lindex $last 1] [lindex $last 1] ";\n[join $new_rows \n]"]

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text die x0 y0 x1 y1]} {
    puts stderr "floorplan_taller: $path has no rectangular DIEAREA"
    exit 1
}
set grown [expr {$y1 + $added * $pitch}]
write_text $path [replace_once $text $die "DIEAREA ( $x0 $y0 ) ( $x1 $grown )"]
puts "floorplan_taller: [llength $new_rows] rows in $added lines added, die top from $y1 to $grown"
