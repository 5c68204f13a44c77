#===============================================================================
# scan_swap.tcl  Scan registers in place of plain ones
#===============================================================================
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Reset synchronizers and the first stage of every synchronizer stay out of
# the chains, so that no chain passes through a metastable register.
set reset_synchronizers {u_core_rst.* u_ring_rst.*}

#-------------------------------------------------------------------------------
# Clock domain of every register
#-------------------------------------------------------------------------------
set domain [dict create]
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set domain $inst [clock_port $inst]
    }
}

# Registers and ports within three gates before a data pin. Inverters and
# buffers are not counted as gates.
proc fan_in {iterm} {
    set found {}
    set work [list [list [$iterm getNet] 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net level
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[is_register $inst]} {
                lappend found $inst
                continue
            }
            set next [expr {[is_repeater $inst] ? $level : $level + 1}]
            if {$next > 3} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend work [list [$input getNet] $next]
                }
            }
        }
    }
    return $found
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A first stage samples one register of another clock, holds no value of its
# own and feeds a single gate. Registers that capture a held bus under an
# enable read themselves, so they stay in the chains. The reset ports reach
# every register through the test bypass, so they do not count here.
proc first_stage {inst domain} {
    set home    [dict get $domain $inst]
    set sources [fan_in [$inst findITerm D]]
    set foreign 0
    foreach source $sources {
        if {[dict exists $domain $source] && [dict get $domain $source] ni [list $home ""]} {
            incr foreign
        }
    }
    set output [$inst findITerm QN]
    expr {$foreign == 1 && $inst ni $sources && $output ne "NULL" && [loads [$output getNet]] == 1}
}

#-------------------------------------------------------------------------------
# Swap
#-------------------------------------------------------------------------------
# The flow's own scan insertion crashes on this kit, so every chain register
# is swapped to its SDFH twin here and stitched after global placement. SDFH
# has only QN, like DFFHQN, so the function is unchanged with scan_en low.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Every register is judged before the first one is replaced.
set chain_registers {}
set kept {}
foreach inst [dict keys $domain] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set excluded [first_stage $inst $domain]
    foreach pattern $reset_synchronizers {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {![string match DFFHQNx* $master]} {
        lappend kept "$name ($master)"
    } elseif {$excluded} {
        lappend kept "$name (synchronizer)"
    } else {
        lappend chain_registers $inst
    }
}

foreach inst $chain_registers {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt

    # The scan cell has two more pins, so it replaces the register under the
    # same name rather than by a master swap.
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}

utl::report "Scan swap: [llength $chain_registers] registers, [llength $kept] left out"
foreach line [lsort $kept] {
    utl::report "  not scanned: $line"
}
