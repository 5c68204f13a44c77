#===============================================================================
# cts_post.tcl  SRAM clocks onto the tree, constraints again, repair
#===============================================================================

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]

#-------------------------------------------------------------------------------
# SRAM clock pins
#-------------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest register that shared its clock
# net before the tree. A clock with no register left (none here) keeps its
# root net.
foreach entry $::sram_clocks {
    lassign $entry name pin root registers
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best     ""
    set distance inf
    foreach register $registers {
        set sink [$block findInst $register]
        if {$sink eq "NULL"} continue
        lassign [[$sink findITerm CLK] getAvgXY] found sink_x sink_y
        set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$length < $distance} {
            set distance $length
            set best $sink
        }
    }
    if {$best eq ""} {
        $iterm connect [$block findNet $root]
        continue
    }

    # An SRAM clock pin loads as much as fifty register pins, so it gets a
    # buffer of its own beside the leaf buffer of that register, fed from the
    # same net. The leaf then keeps its slew, and the SRAM its latency.
    set leaf   [[$best findITerm CLK] getNet]
    set driver NULL
    foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal]} { set driver [$sink getInst] }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
        $iterm connect $leaf
        continue
    }
    set parent NULL
    foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal]} { set parent [$driver_pin getNet] }
    }
    # The leaf's own master can be too weak for the SRAM pin's load at the
    # slow corner, so the buffer is a strong one of the tree's flavor.
    set label  [string map {. _} $name]_$pin
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$label]
    set net    [odb::dbNet_create $block clknet_sram_$label]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]}  { $buffer_pin connect $parent }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

global_connect

#-------------------------------------------------------------------------------
# Constraints after the tree
#-------------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

#-------------------------------------------------------------------------------
# Repair
#-------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
