#===============================================================================
# eco.tcl  Release 1.1 change on the routed release 1.0 layout
#===============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

#-------------------------------------------------------------------------------
# Start cells
#-------------------------------------------------------------------------------
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Fill is laid again at the end, so its sites are free for the new cells.
remove_fillers

source $::env(FASTROUTE_TCL)
global_route -start_incremental

#-------------------------------------------------------------------------------
# Netlist change
#-------------------------------------------------------------------------------
source $::env(ECO_NETLIST_TCL)

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
    }
}

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

#-------------------------------------------------------------------------------
# New registers in their groups
#-------------------------------------------------------------------------------
# Each group goes to the north band of its chain's strip, near where the
# chain turns back south (plan written with the target netlist). The band is
# cut into bins of 20 rows by 2.16 um, and the group takes the nearest bin
# inside the strip whose free row area is twice its own, since the rows at
# the edge are full.
set bin_width  [expr {round(2.16 * $dbu)}]
set bin_height [expr {round(5.4 * $dbu)}]
set band_floor [expr {round(100.0 * $dbu)}]
set used [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $band_floor} continue
    for {set bx [expr {[$box xMin] / $bin_width}]} {$bx <= [$box xMax] / $bin_width} {incr bx} {
        for {set by [expr {[$box yMin] / $bin_height}]} {$by <= [$box yMax] / $bin_height} {incr by} {
            set x0 [expr {max([$box xMin], $bx * $bin_width)}]
            set x1 [expr {min([$box xMax], ($bx + 1) * $bin_width)}]
            set y0 [expr {max([$box yMin], $by * $bin_height)}]
            set y1 [expr {min([$box yMax], ($by + 1) * $bin_height)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict incr used "$bx $by" [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_floor} continue
    for {set bx [expr {[$box xMin] / $bin_width}]} {$bx <= [$box xMax] / $bin_width} {incr bx} {
        set by [expr {[$box yMin] / $bin_height}]
        set x0 [expr {max([$box xMin], $bx * $bin_width)}]
        set x1 [expr {min([$box xMax], ($bx + 1) * $bin_width)}]
        if {$x1 > $x0} {
            dict incr rows "$bx $by" [expr {($x1 - $x0) * ([$box yMax] - [$box yMin])}]
        }
    }
}
# The top rows hold the detection port's buffers, and their wires leave no
# pin access there.
set core         [$block getCoreArea]
set band_ceiling [expr {[$core yMax] - round(10.0 * $dbu)}]
set groups    [dict create]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name chain x y west east
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 920 "Planned register $name is not in the changed netlist"
    }
    dict lappend groups $chain [list $inst $x $y $west $east]
}
close $plan

dict for {chain members} $groups {
    lassign [lindex $members 0] inst x y west east
    set need 0
    foreach member $members {
        set master [[lindex $member 0] getMaster]
        incr need [expr {2 * [$master getWidth] * [$master getHeight]}]
    }
    set best ""
    set best_distance 0
    for {set bx [expr {round($west * $dbu) / $bin_width}]} {$bx <= round($east * $dbu) / $bin_width} {incr bx} {
        for {set by [expr {$band_floor / $bin_height}]} {($by + 1) * $bin_height <= $band_ceiling} {incr by} {
            if {![dict exists $rows "$bx $by"]} continue
            set free [expr {[dict get $rows "$bx $by"] - ([dict exists $used "$bx $by"] ? [dict get $used "$bx $by"] : 0)}]
            if {$free < $need} continue
            set cx [expr {($bx + 0.5) * $bin_width}]
            set cy [expr {($by + 0.5) * $bin_height}]
            set distance [expr {abs($cx - $x * $dbu) + abs($cy - $y * $dbu)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $cx $cy $bx $by]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "No room in the north band of chain $chain's strip"
    }
    lassign $best cx cy bx by
    dict incr used "$bx $by" $need
    set row_pitch [expr {round(1.08 * $dbu)}]
    set offset    [expr {-[llength $members] / 2}]
    foreach member $members {
        set inst [lindex $member 0]
        $inst setLocation [expr {round($cx)}] [expr {round($cy) + $offset * $row_pitch}]
        $inst setPlacementStatus PLACED
        incr offset
    }
    utl::report "Chain $chain: [llength $members] new registers at ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
}

# Logic goes to the middle of what it connects, a few rounds so that chains
# of new gates settle between their ends.
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[is_register $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                lassign [center $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

#-------------------------------------------------------------------------------
# Legalize the new cells only
#-------------------------------------------------------------------------------
# Start cells stay LOCKED until the fill, through the repair's own
# legalizing too.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -use_diamond_legalizer
check_placement -verbose

#-------------------------------------------------------------------------------
# Clock and scan enable of the new registers
#-------------------------------------------------------------------------------
# Once legal, each group takes the nearest leaf of the ungated core tree. In
# the engine's band the nearest such leaf buffer lies up to 45 um away, and
# a group hung on its net broke the clock slew limit there. A group that is
# further than 15 um from a leaf buffer, or whose leaf has taken four new
# registers, gets a leaf buffer of its own, of the same cell and on the same
# parent net as the nearest leaf buffer.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    lappend leaves [concat [center $driver] [list $driver $net]]
}

proc nearest {entries x y} {
    set best ""
    set best_distance 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set scan_sources {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [dict exists $start [$inst getName]]} {
        lappend scan_sources [concat [center $inst] [list [[$inst findITerm SE] getNet]]]
    }
}

set reach      [expr {round(15.0 * $dbu)}]
set leaf_added [dict create]
set new_leaves {}
dict for {chain members} $groups {
    set registers [lmap member $members { lindex $member 0 }]
    set xs [lmap inst $registers { lindex [center $inst] 0 }]
    set ys [lmap inst $registers { lindex [center $inst] 1 }]
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [nearest $leaves $x $y] leaf distance
    lassign $leaf leaf_x leaf_y driver clock
    set count [expr {[dict exists $leaf_added [$clock getName]] ? [dict get $leaf_added [$clock getName]] : 0}]
    if {$distance > $reach || $count + [llength $registers] > 4} {
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_$chain]
        set clock  [odb::dbNet_create $block eco_clknet_$chain]
        $clock setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $clock
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_leaves $buffer
    }
    dict incr leaf_added [$clock getName] [llength $registers]
    foreach inst $registers {
        lassign [center $inst] rx ry
        set scan_net [lindex [lindex [nearest $scan_sources $rx $ry] 0] 2]
        foreach {pin net} [list CLK $clock SE $scan_net] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
    }
}
utl::report "New leaf buffers of the core clock: [llength $new_leaves]"
if {[llength $new_leaves] > 0} {
    detailed_placement -use_diamond_legalizer
    check_placement -verbose
}

global_connect

#-------------------------------------------------------------------------------
# Route
#-------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$::all_args

#-------------------------------------------------------------------------------
# Repair on extracted wires
#-------------------------------------------------------------------------------
# Start cells are kept as they are, so the repair works with the new cells,
# new buffers and the wires of changed nets.
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
source $::env(ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

#-------------------------------------------------------------------------------
# Fill and write
#-------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set added    0
set resized  0
set moved    0
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $start $name]} {
        incr added
        puts $report "added   $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start $name] master origin
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts $report "resized $name $master [[$inst getMaster] getName]"
    }
    if {$origin ne [$inst getOrigin]} {
        incr moved
        puts $report "moved   $name $origin [$inst getOrigin]"
    }
    dict unset start $name
}
set removed 0
dict for {name entry} $start {
    if {[string match FILLER_* $name]} continue
    incr removed
    puts $report "removed $name [lindex $entry 0]"
}
close $report
utl::report "ECO cells: $added added, $removed removed, $resized resized, $moved moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
