#===============================================================================
# clock_slew.tcl  Slew at every pin of the clock trees
#===============================================================================
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set corner $::env(LAYOUT_CORNER)
set mode   [file rootname [file tail $::env(LAYOUT_SDC)]]

#-------------------------------------------------------------------------------
# Limits on the clock paths
#-------------------------------------------------------------------------------
# The limits are read from the SDC text, because the timer keeps them without
# a query. A line that names all_clocks binds every clock.
set handle [open $::env(LAYOUT_SDC)]
set text   [string map [list "\\\n" " "] [read $handle]]
close $handle

set limits [dict create]
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} continue
    if {![regexp {\s(-?[0-9.]+)(\s|$)} $line -> value]} {
        puts "clock-path transition limit not read from: $line"
        exit 1
    }
    if {[string first all_clocks $line] >= 0} {
        set names [lmap clock [all_clocks] {get_name $clock}]
    } else {
        set names {}
        foreach {-> group} [regexp -all -inline {get_clocks\s+\{?([^\]\}]+)} $line] {
            lappend names {*}$group
        }
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}

#-------------------------------------------------------------------------------
# Slew per clock
#-------------------------------------------------------------------------------
puts [format "%-9s %-6s %-6s %6s %9s %9s %9s  %s" \
          clock corner mode pins limit_ps worst_ps over worst_pin]
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree [clock_tree [get_full_name [get_property $clock sources]]]
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]

    set worst     0.0
    set worst_pin ""
    set over      {}
    foreach pin [dict get $tree pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    puts [format "%-9s %-6s %-6s %6d %9s %9.1f %9d  %s" $name $corner $mode \
              [llength [dict get $tree pins]] [expr {$limit eq "" ? "none" : $limit}] \
              $worst [llength $over] $worst_pin]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "  over %7.1f ps at %s" {*}$entry]
    }
    if {[llength $over]} {
        incr failures
    }

    # A clock without a limit fails, because a lost SDC line would otherwise pass unseen.
    if {$limit eq ""} {
        puts "  no clock-path transition limit for $name in $::env(LAYOUT_SDC)"
        incr failures
    }
}

if {$failures} {
    puts "clock slew check FAIL at $corner $mode"
    exit 1
}
puts "clock slew check PASS at $corner $mode"
