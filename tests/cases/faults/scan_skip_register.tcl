#===============================================================================
# scan_skip_register.tcl  Stitch one scan register out of its chain
#===============================================================================
# The first scan register whose SI comes straight from another scan register
# is given that register's own SI, so its chain shifts one register short of
# the stitched length.
source [file join [file dirname [info script]] text_file.tcl]

set path [lindex $argv 0]
set text [read_text $path]

#-------------------------------------------------------------------------------
# Scan registers
#-------------------------------------------------------------------------------
set net      {\s*(\\\S+|[^\s()]+)\s*\)}
set flops    {}
set scan_in  [dict create]
set instance [dict create]
set driver   [dict create]
foreach {whole name} [regexp -all -inline {\n\s*SDFH\w+\s+(\\\S+|\S+)\s+\([^;]*\);} $text] {
    if {![regexp "\\.SI\\($net" $whole -> si] || ![regexp "\\.QN\\($net" $whole -> qn]} {
        continue
    }
    lappend flops $name
    dict set scan_in  $name $si
    dict set instance $name $whole
    dict set driver   $qn $name
}

#-------------------------------------------------------------------------------
# Skip one register
#-------------------------------------------------------------------------------
set victim ""
foreach name $flops {
    set si [dict get $scan_in $name]
    if {[dict exists $driver $si] && [dict get $driver $si] ne $name} {
        set victim  $name
        set skipped [dict get $driver $si]
        break
    }
}
if {$victim eq ""} {
    puts stderr "scan_skip_register: no scan register is fed straight from another in $path"
    exit 1
}

set old [dict get $instance $victim]
regexp -indices "\\.SI\\($net" $old pin
set new [string replace $old {*}$pin ".SI([dict get $scan_in $skipped] )"]
write_text $path [replace_once $text $old $new]
puts "scan_skip_register: $victim now shifts from [dict get $scan_in $skipped], past $skipped"
