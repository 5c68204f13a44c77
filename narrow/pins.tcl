#===============================================================================
# pins.tcl  Narrow bank's signal pins from release 1.0's table
#===============================================================================
# Release 1.0's north and south order came from placement by connectivity,
# so placing those pins again would permute them. Each pin is therefore
# moved from release 1.0's routed layout (grade/release_1_0_pins.txt) by an
# offset of its group, which keeps its rank on the edge and the pitch within
# the group.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getDefUnits] != 1000} {
    utl::error FLW 930 "the pin table is in units of 1/1000 um, the block has [$block getDefUnits]"
}

set reference_width 224208
set die   [$block getDieArea]
set shift [expr {[$die xMax] - $reference_width}]

proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 931 "no instance $name for the pin plan"
    }
    $inst getBBox
}

#-------------------------------------------------------------------------------
# Release 1.0's pins
#-------------------------------------------------------------------------------
set table [open [file join [file dirname [info script]] .. grade release_1_0_pins.txt]]
set pins {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend pins $line
}
close $table

#-------------------------------------------------------------------------------
# Group targets
#-------------------------------------------------------------------------------
# A group is named by a pattern on its edge. Its pins keep release 1.0's
# places (west), move with the east edge (east and the east scan inputs), or
# have their middle put on the middle of a span of the narrow floorplan.
set code   [box_of u_code_mem.u_ram]
set smp    [box_of u_smp_mem.u_ram]
set spec   [box_of u_spec_mem.u_ram]
set acc0   [box_of u_acc_mem0.u_ram]
set acc1   [box_of u_acc_mem1.u_ram]
set halo   2000

# control block west of the code store, clock over the middle of the die
set north_groups [list \
    {ring_* rst_n} [list centre [expr {[$die xMin] + 2160}] [expr {[$code xMin] - $halo}]] \
    {clk}          [list centre [expr {[$die xMax] / 2 - 5000}] [expr {[$die xMax] / 2 + 5000}]] \
    {det_*}        [list shift $shift]]

# scan inputs at both corners, the test pin in the sample channel, the chain
# ends and the enable in the first lane channel
set south_groups [list \
    {scan_in*}     [list west] \
    {test_mode}    [list centre [expr {[$smp xMax] + $halo}] [expr {[$spec xMin] - $halo}]] \
    {scan_en}      [list start  [expr {[$acc0 xMax] + $halo}] 480] \
    {scan_out*}    [list centre [expr {[$acc0 xMax] + $halo + 2000}] [expr {[$acc1 xMin] - $halo}]]]

#-------------------------------------------------------------------------------
# Offsets
#-------------------------------------------------------------------------------
proc edge_of {x0 y0 x1 y1 width} {
    if {$x0 == 0}      { return west }
    if {$x1 == $width} { return east }
    if {$y0 == 0}      { return south }
    return north
}

proc group_of {name groups} {
    foreach {patterns target} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $patterns
            }
        }
    }
    return ""
}

set members [dict create]
foreach line $pins {
    lassign $line name layer_name x0 y0 x1 y1 status
    set edge [edge_of $x0 $y0 $x1 $y1 $reference_width]
    switch $edge {
        north { set key [list north [group_of $name $north_groups]] }
        south {
            set key [list south [group_of $name $south_groups]]
            if {[string match scan_in* $name]} {
                lappend key [expr {$x0 < $reference_width / 2 ? "west" : "east"}]
            }
        }
        default { set key [list $edge] }
    }
    if {[lindex $key 1] eq "" && $edge in {north south}} {
        utl::error FLW 932 "pin $name on the $edge edge belongs to no group"
    }
    dict lappend members $key $line
}

set offsets [dict create]
set pitch   [[$tech findLayer M5] getPitch]
dict for {key lines} $members {
    lassign $key edge patterns corner
    set low  [tcl::mathfunc::min {*}[lmap line $lines { lindex $line 2 }]]
    set high [tcl::mathfunc::max {*}[lmap line $lines { lindex $line 4 }]]
    if {$edge in {west east}} {
        dict set offsets $key [expr {$edge eq "east" ? $shift : 0}]
        continue
    }
    set target [dict get [expr {$edge eq "north" ? $north_groups : $south_groups}] $patterns]
    if {$corner ne ""} {
        set target [list shift [expr {$corner eq "east" ? $shift : 0}]]
    }
    switch [lindex $target 0] {
        shift  { set offset [lindex $target 1] }
        start  { set offset [expr {[lindex $target 1] + [lindex $target 2] - $low}] }
        centre {
            lassign $target kind from to
            if {$high - $low > $to - $from} {
                utl::error FLW 933 "pins $patterns span [expr {$high - $low}] nm, their region [expr {$to - $from}] nm"
            }
            set offset [expr {($from + $to) / 2 - ($low + $high) / 2}]
        }
    }

    # North and south pins stay on the tracks of their layer.
    dict set offsets $key [expr {round(double($offset) / $pitch) * $pitch}]
}

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
set placed [dict create]
dict for {key lines} $members {
    set dx [dict get $offsets $key]
    foreach line $lines {
        lassign $line name layer_name x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            utl::error FLW 934 "pin $name on $layer_name of release 1.0 is not in the narrow bank"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        dict set placed $name [list [lindex $key 0] [expr {$x0 + $dx}] $y0 $x0 $y0 [expr {$x1 + $dx}]]
    }
    utl::report [format "Pins %-24s %4d moved by %8.3f um" [join $key] [llength $lines] \
                     [expr {double($dx) / $dbu}]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        utl::error FLW 935 "pin [$bterm getName] has no place in release 1.0"
    }
}

#-------------------------------------------------------------------------------
# Order and bounds
#-------------------------------------------------------------------------------
# Along each edge the narrow bank must list its pins in release 1.0's order,
# inside the die, and no two pins may share a place.
foreach edge {north south west east} {
    set narrow    {}
    set reference {}
    dict for {name place} $placed {
        lassign $place side x y x_reference y_reference x_high
        if {$side ne $edge} continue
        if {$x < 0 || $x_high > [$die xMax]} {
            utl::error FLW 936 "pin $name lies outside the die"
        }
        set along [expr {$edge in {north south} ? 1 : 2}]
        lappend narrow    [list $name [lindex $place $along]]
        lappend reference [list $name [lindex $place [expr {$along + 2}]]]
    }
    set narrow    [lmap item [lsort -integer -index 1 [lsort -index 0 $narrow]] { lindex $item 0 }]
    set reference [lmap item [lsort -integer -index 1 [lsort -index 0 $reference]] { lindex $item 0 }]
    if {$narrow ne $reference} {
        utl::error FLW 937 "the $edge pins are not in release 1.0's order"
    }
    utl::report "Pin order of the $edge edge as in release 1.0: [llength $narrow] pins"
}
