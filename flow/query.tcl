#===============================================================================
# query.tcl  Netlist queries shared by the layout hooks
#===============================================================================

# Registers, without the SRAMs and the clock gates, which are latches in the
# library.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Inverters and buffers are passed through, so a register fed by one still
# counts as fed by the register or port behind it.
proc is_repeater {inst} {
    set inputs  0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"}  { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

# The port or instance pin that drives a net, behind any repeaters.
proc source_of {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $driver
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# The clock port that reaches a register, through repeaters and clock gates.
proc clock_port {inst} {
    set clock [$inst findITerm CLK]
    for {set depth 0} {$depth < 16 && $clock ne "NULL"} {incr depth} {
        set source [source_of [$clock getNet]]
        if {$source eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set clock [[$source getInst] findITerm CLK]
    }
    return ""
}

# Cell and macro area in um2. Every DFFHQN becomes its SDFH twin after the
# floorplan, so it is counted at the scan cell's size.
proc cell_and_macro_area {block} {
    set db  [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $cell_area $macro_area
}
