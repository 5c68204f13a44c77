#===============================================================================
# cts_pre.tcl  Clock wires on M5, SRAM clock pins held aside
#===============================================================================
source [file join [file dirname [info script]] query.tcl]

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 at
# about 19, which overbuilds the tree.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off here and hung on
# the register tree after it is built, beside the nearest register of the
# same clock.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach sink [$net getITerms] {
            if {[is_register [$sink getInst]]} {
                lappend registers [[$sink getInst] getName]
            }
        }
        lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
        $iterm disconnect
    }
}
utl::report "Clock pins of [llength $::sram_clocks] SRAM ports held aside for the tree"
