#===============================================================================
# cts_post.tcl  Memory clock gates onto the tree, constraints, repair
#===============================================================================
source [file join [file dirname [info script]] .. flow query.tcl]

set block [ord::get_db_block]

#-------------------------------------------------------------------------------
# Memory clock gates
#-------------------------------------------------------------------------------
# Each gate is fed from the parent net of the leaf buffer of the register
# nearest the SRAM's clock pin, where release 1.0 feeds the SRAM's strong
# buffer, and drives the pin through that buffer. A gate of ICGx1 alone
# would give the 25 fF pin over 300 ps of slew. Gate and buffer are placed
# at the pin and legalized beside it.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach entry $::memory_gates {
    lassign $entry name pin gate_name root registers
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set gate  [$block findInst $gate_name]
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
        utl::error FLW 912 "clock gate $gate_name has no register on its clock $root"
    }

    set leaf   [[$best findITerm CLK] getNet]
    set parent $leaf
    foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal] && [is_repeater [$sink getInst]]} {
            foreach driver_pin [[$sink getInst] getITerms] {
                if {[$driver_pin isInputSignal]} { set parent [$driver_pin getNet] }
            }
        }
    }
    [$gate findITerm CLK] connect $parent

    set label  [string map {. _ / _} $name]_$pin
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$label]
    set net    [odb::dbNet_create $block clknet_sram_$label]
    $net setSigType CLOCK
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]}  { $buffer_pin connect [[$gate findITerm GCLK] getNet] }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
    }
    $iterm disconnect
    $iterm connect $net

    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    utl::report [format "Gate %s on %s at %.1f um from %s" $gate_name [$parent getName] \
                     [expr {$distance / 1000.0}] [$best getName]]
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
