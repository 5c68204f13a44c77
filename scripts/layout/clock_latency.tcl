#===============================================================================
# clock_latency.tcl  Insertion delay and skew of each clock tree
#===============================================================================
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set corner   $::env(LAYOUT_CORNER)
set failures 0

#-------------------------------------------------------------------------------
# Registers without a clock
#-------------------------------------------------------------------------------
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "unclocked register and SRAM clock pins: [llength $unclocked]"
foreach name [lrange [lsort $unclocked] 0 9] {
    puts "  no clock at $name"
}
if {[llength $unclocked]} {
    incr failures
}

#-------------------------------------------------------------------------------
# Latency at the sinks
#-------------------------------------------------------------------------------
# Latency is the late arrival of the rising edge, derates included, and skew
# is the spread of that arrival over the registers of one clock.
puts ""
puts [format "%-9s %-6s %-7s %6s %6s %8s %8s %8s" \
          clock corner sinks count buffers min_ps max_ps skew_ps]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    set tree [clock_tree $port]

    set buffers 0
    foreach cell [dict get $tree cells] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm GCLK] eq "NULL"} {
            incr buffers
        }
    }

    set arrivals [dict create registers {} srams {}]
    foreach pin [dict get $tree sinks] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        set kind   [expr {[$master isBlock] ? "srams" : "registers"}]
        dict lappend arrivals $kind [get_property $pin arrival_max_rise]
    }

    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        set values [lsort -real $values]
        set low    [lindex $values 0]
        set high   [lindex $values end]
        puts [format "%-9s %-6s %-7s %6d %6d %8.1f %8.1f %8.1f" $name $corner $kind \
                  [llength $values] $buffers $low $high [expr {$high - $low}]]
    }

    # A tree of no buffers means the port drives its sinks directly.
    if {$buffers == 0} {
        puts "  $name has no clock tree: no buffer or inverter behind $port"
        incr failures
    }
    if {![llength [dict get $arrivals registers]]} {
        puts "  $name reaches no register"
        incr failures
    }
}

if {$failures} {
    puts "clock latency check FAIL at $corner"
    exit 1
}
puts "clock latency check PASS at $corner"
