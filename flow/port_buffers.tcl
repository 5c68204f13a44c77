#===============================================================================
# port_buffers.tcl  One kept buffer behind every signal port
#===============================================================================
# Timing repair removes port buffers on tight paths (smp_tid lost its own),
# and the stitched scan outputs start on a register's QN. Every signal port
# but the clocks gets a buffer of its own here, marked dont_touch so that
# later repair keeps it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added  0

proc signal_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc port_place {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set label [string map {[ _ ] {}} $name]
    set sinks [signal_sinks $net]

    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $sinks] == 1 && [is_repeater [[lindex $sinks 0] getInst]]} {
            [[lindex $sinks 0] getInst] setDoNotTouch 1
            continue
        }
        set inner [odb::dbNet_create $block "${label}_buffered"]
        foreach iterm $sinks { $iterm connect $inner }
        set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "NULL" && [llength $sinks] == 0 && [is_repeater $driver]} {
            $driver setDoNotTouch 1
            continue
        }
        set outer [odb::dbNet_create $block "${label}_buffered"]
        $bterm disconnect
        $bterm connect $outer
        set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    lassign [port_place $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
global_connect
utl::report "Port buffers added: $added"
