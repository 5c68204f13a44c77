#===============================================================================
# port_paths.tcl  Combinational port paths placed at their edge
#===============================================================================
# Sourced after global placement, in place of flow/scan_stitch.tcl, which it
# runs first. Two port paths have no register: rst_n to det_tvalid (the 1.0
# ns reset bound less the 550 ps output budget, counted from the mean clock
# arrival) and smp_tid to smp_tready (at 909 ps, 909 - 30 - 400 - 400 = 79
# ps). Placement times them with ideal clocks, where the first still shows
# over 130 ps of slack, so it left det_tvalid's port buffer 67 um from its
# pin after sizing it down to BUFx2, and the port buffer step then kept that
# size for good (run grade-0: 61.5 ps in that buffer, -6.7 ps at sign-off;
# release 1.0 made from the mended RTL: +1.0 ps, and -8.2 ps after release
# 1.1's change moved the mean arrival). Here the output buffer of each path
# becomes a strong one at its pin, and the gate that drives only that buffer
# stands beside it.
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]

set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    expr {$sinks + [llength [$net getBTerms]]}
}

foreach port {det_tvalid smp_tready} {
    set bterm  [$block findBTerm $port]
    set buffer [net_driver [$bterm getNet]]
    if {$buffer eq "NULL" || ![is_repeater $buffer]} {
        utl::error FLW 1 "port $port is not driven by its port buffer"
    }
    # The port buffer step marked it dont_touch, which it stays.
    $buffer setDoNotTouch 0
    $buffer swapMaster $strong
    $buffer setDoNotTouch 1
    lassign [port_place $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set gate [net_driver [input_net $buffer]]
    set moved "stays"
    if {$gate ne "NULL" && ![is_register $gate] && [sink_count [input_net $buffer]] == 1} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set moved "moved to the pin"
    }
    utl::report "Port path $port: buffer [$buffer getName] is [$strong getName] at its pin,\
        gate [expr {$gate eq "NULL" ? "none" : [$gate getName]}] $moved"
}
