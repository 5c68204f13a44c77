#===============================================================================
# check_placed.tcl  Legal placement, macros and supplies of a DEF
#===============================================================================
# openroad -exit scripts/layout/check_placed.tcl with LAYOUT_DEF set.
source [file join [file dirname [info script]] load.tcl]

set block    [ord::get_db_block]
set failures 0

#-------------------------------------------------------------------------------
# Legal placement
#-------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    puts "FAIL  placement: $message"
    incr failures
} else {
    puts "pass  placement legal"
}

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------
# Each macro stands on the row grid of the core, in R0 or MY, and overlaps
# no other macro.
set row       [lindex [$block getRows] 0]
set site      [$row getSite]
set origin_x  [lindex [$row getOrigin] 0]
set origin_y  [lindex [$row getOrigin] 1]
set step_x    [$site getWidth]
set step_y    [$site getHeight]
set macros    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        puts "FAIL  macro $name in [$inst getOrient]"
        incr failures
    }
    if {([$box xMin] - $origin_x) % $step_x != 0 || ([$box yMin] - $origin_y) % $step_y != 0} {
        puts "FAIL  macro $name off the placement grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "FAIL  macros $name and [$other getName] overlap"
            incr failures
        }
    }
}
puts "     [llength $macros] macros checked"

#-------------------------------------------------------------------------------
# Supplies
#-------------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$loose < 5} { puts "FAIL  [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
            incr loose
        }
    }
}
if {$loose} {
    puts "FAIL  $loose supply pins unconnected"
    incr failures
} else {
    puts "pass  every supply pin connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  power grid of $net: $message"
        incr failures
    } else {
        puts "pass  power grid of $net"
    }
}

if {$failures} {
    puts "PLACED CHECK FAIL: $failures findings"
    exit 1
}
puts "PLACED CHECK PASS"
