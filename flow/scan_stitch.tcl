#===============================================================================
# scan_stitch.tcl  Twenty scan chains stitched by location
#===============================================================================
source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set core_chains 19

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drivers that no longer drive anything, such as the tie cells that held
# scan_out low in the RTL, are removed back to their source.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || (![is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]])} {
            return
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc stitch {block chain registers} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $registers {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $old
    utl::report "Scan chain $chain: [llength $registers] registers"
}

#-------------------------------------------------------------------------------
# Chain registers by domain
#-------------------------------------------------------------------------------
set ring {}
set core {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch -- [clock_port $inst] {
        ring_clk { lappend ring [center $inst] }
        clk      { lappend core [center $inst] }
        default  { utl::error FLW 911 "Scan register [$inst getName] has no known clock" }
    }
}

#-------------------------------------------------------------------------------
# Stitch
#-------------------------------------------------------------------------------
# Chain 19 holds the ring domain. The core registers are cut into 19 strips
# of equal count from west to east, chains 0 to 18. A chain runs north on the
# west half of its strip and back south on the east half, so that it starts
# and ends near its ports on the south edge. SDFH has only QN, so the data
# invert at every register of a chain.
proc up_and_back {places} {
    set places [lsort -integer -index 0 $places]
    set half   [expr {[llength $places] / 2}]
    set west   [lsort -integer -index 1 [lrange $places 0 $half-1]]
    set east   [lsort -integer -decreasing -index 1 [lrange $places $half end]]
    lmap place [concat $west $east] { lindex $place 2 }
}

set core  [lsort -integer -index 0 $core]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    stitch $block $chain [up_and_back [lrange $core $first $last]]
}

stitch $block $core_chains [up_and_back $ring]
source [file join [file dirname [info script]] port_buffers.tcl]
