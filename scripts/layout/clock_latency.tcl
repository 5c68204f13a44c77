#===============================================================================
# clock_latency.tcl  Insertion delay and skew of each clock tree
#===============================================================================
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set corner   $::env(LAYOUT_CORNER)
set failures 0

# Tree limits
set register_skew_limit_ps 60.0

# Insertion delay is bounded at SS only, where the tree is slowest.
set insertion_delay_limit_ps [expr {$corner eq "SS" ? 400.0 : ""}]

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
# Latency is the late arrival of the rising edge, derates included. Skew is
# the spread of that arrival over the registers of one clock, and insertion
# delay its latest value at any register or SRAM.
puts ""
puts [format "%-9s %-6s %-9s %6s %7s %8s %8s %8s" \
          clock corner sinks count buffers min_ps max_ps skew_ps]
set results {}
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

    set skew    ""
    set latency ""
    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        set values [lsort -real $values]
        set low    [lindex $values 0]
        set high   [lindex $values end]
        puts [format "%-9s %-6s %-9s %6d %7d %8.1f %8.1f %8.1f" $name $corner $kind \
                  [llength $values] $buffers $low $high [expr {$high - $low}]]
        if {$kind eq "registers"} {
            set skew [expr {$high - $low}]
        }
        if {$latency eq "" || $high > $latency} {
            set latency $high
        }
    }

    set problems {}

    # A tree of no buffers means the port drives its sinks directly.
    if {$buffers == 0} {
        lappend problems "$name has no clock tree: no buffer or inverter behind $port"
    }
    if {$skew eq ""} {
        lappend problems "$name reaches no register"
    } elseif {$skew > $register_skew_limit_ps} {
        lappend problems [format "%s register skew %.1f ps over the %.0f ps limit" \
                              $name $skew $register_skew_limit_ps]
    }
    if {$insertion_delay_limit_ps ne "" && $latency ne "" && $latency > $insertion_delay_limit_ps} {
        lappend problems [format "%s insertion delay %.1f ps over the %.0f ps limit" \
                              $name $latency $insertion_delay_limit_ps]
    }
    foreach problem $problems {
        puts "  $problem"
    }
    if {[llength $problems]} {
        incr failures
    }
    lappend results [list $name $skew $latency [expr {[llength $problems] ? "FAIL" : "PASS"}]]
}

#-------------------------------------------------------------------------------
# Result per clock
#-------------------------------------------------------------------------------
puts ""
puts [format "%-9s %-6s %8s %11s %11s %14s  %s" \
          clock corner skew_ps skew_limit latency_ps latency_limit result]
foreach result $results {
    lassign $result name skew latency verdict
    puts [format "%-9s %-6s %8s %11.0f %11s %14s  %s" $name $corner \
              [expr {$skew eq "" ? "none" : [format %.1f $skew]}] $register_skew_limit_ps \
              [expr {$latency eq "" ? "none" : [format %.1f $latency]}] \
              [expr {$insertion_delay_limit_ps eq "" ? "none" : [format %.0f $insertion_delay_limit_ps]}] \
              $verdict]
}

if {$failures} {
    puts "clock latency check FAIL at $corner"
    exit 1
}
puts "clock latency check PASS at $corner"
