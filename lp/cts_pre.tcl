#===============================================================================
# cts_pre.tcl  Clock wires on M5, memory clock gates held aside
#===============================================================================
source [file join [file dirname [info script]] .. flow query.tcl]

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at
# about 19, which overbuilds the tree.
set_wire_rc -clock -layer M5

# Each SRAM clock pin is driven by its own clock gate, which has no register
# behind it. The gate's clock input is taken off here, so that the tree
# builder neither gives the SRAMs a macro tree of their own nor ends a branch
# on a lone gate. After the tree is built the gate is hung where release 1.0
# feeds the SRAM's strong buffer, beside the nearest register of the gate's
# own clock.
set block [ord::get_db_block]
set ::memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gated [$iterm getNet]
        set driver NULL
        foreach pin [$gated getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
            utl::error FLW 910 "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        if {[llength [$gated getITerms]] != 2} {
            utl::error FLW 911 "gated clock [$gated getName] has loads other than [$inst getName]"
        }

        set gate_clock [$driver findITerm CLK]
        set root [$gate_clock getNet]
        set registers {}
        foreach sink [$root getITerms] {
            if {[is_register [$sink getInst]]} {
                lappend registers [[$sink getInst] getName]
            }
        }
        lappend ::memory_gates [list [$inst getName] [[$iterm getMTerm] getName] \
                                    [$driver getName] [$root getName] $registers]
        $gate_clock disconnect
    }
}
utl::report "Clock gates of [llength $::memory_gates] SRAM ports held aside for the tree"
