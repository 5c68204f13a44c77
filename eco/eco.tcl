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

# The netlist update puts a new cell into the group of the cells around its
# first place, which here are slice groups of the engine. The slices hold the
# scripted pipeline registers only, so the new cells leave them.
set ungrouped 0
foreach inst $new_cells {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
        incr ungrouped
    }
}
utl::report "New cells taken out of slice groups: $ungrouped"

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
# chain turns back south (plan written with the target netlist). Every new
# cell is put on a free gap of a row. The top 10 um of rows hold the
# detection port's buffers and take no register.
set core         [$block getCoreArea]
set band_floor   [expr {round(100.0 * $dbu)}]
set band_ceiling [expr {[$core yMax] - round(10.0 * $dbu)}]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$box yMax] - [$box yMin] > round(0.3 * $dbu)} {
        # Macros and other tall cells cover every row they span.
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
                dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# The slice regions of the engine and lane registers take no other cell.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
                dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Free gaps by row: {x0 x1 row_x0 site orient}
set gaps [dict create]
foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set cells [expr {[dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {}}]
    set x [$box xMin]
    foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell cell_x0 cell_x1
        set cell_x0 [expr {min($cell_x0, [$box xMax])}]
        if {$cell_x0 - $x >= $site} {
            dict lappend gaps [$box yMin] [list $x $cell_x0 [$box xMin] $site [$row getOrient]]
        }
        set x [expr {max($x, $cell_x1)}]
    }
}
set gap_rows [lsort -integer [dict keys $gaps]]

# Nearest gap to (x, y) within west..east and low_y..high_y that the cell
# fits in; the cell is placed there and the gap shrinks.
proc put {inst x y west east low_y high_y} {
    global gaps gap_rows
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 0
    foreach row_y $gap_rows {
        if {$row_y < $low_y || $row_y > $high_y} continue
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set index 0
        foreach gap [dict get $gaps $row_y] {
            lassign $gap gap_x0 gap_x1 row_x site
            set low  [expr {max($gap_x0, $west)}]
            set low  [expr {$row_x + (($low - $row_x + $site - 1) / $site) * $site}]
            set high [expr {min($gap_x1, $east)}]
            if {$high - $low >= $width} {
                set place_x [expr {min(max($x, $low), $high - $width)}]
                set place_x [expr {max($low, $row_x + (($place_x - $row_x) / $site) * $site)}]
                set distance [expr {abs($place_x - $x) + $dy}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $row_y $index $place_x]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best row_y index place_x
    set row_gaps [dict get $gaps $row_y]
    lassign [lindex $row_gaps $index] gap_x0 gap_x1 row_x site orient
    $inst setOrient $orient
    $inst setLocation $place_x $row_y
    $inst setPlacementStatus PLACED
    set rest {}
    if {$place_x - $gap_x0 >= $site} {
        lappend rest [list $gap_x0 $place_x $row_x $site $orient]
    }
    if {$gap_x1 - ($place_x + $width) >= $site} {
        lappend rest [list [expr {$place_x + $width}] $gap_x1 $row_x $site $orient]
    }
    dict set gaps $row_y [lreplace $row_gaps $index $index {*}$rest]
    return 1
}

set groups [dict create]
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

# A strip whose band is full is widened by 5 um on each side at a time, so
# that the register stays as close to its chain as the rows allow.
set widen_step [expr {round(5.0 * $dbu)}]
dict for {chain members} $groups {
    foreach member $members {
        lassign $member inst x y west east
        set west [expr {round($west * $dbu)}]
        set east [expr {round($east * $dbu)}]
        while {![put $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
                     $west $east $band_floor $band_ceiling]} {
            if {$west <= [$core xMin] && $east >= [$core xMax]} {
                utl::error FLW 921 "No room in the north band for [$inst getName] of chain $chain"
            }
            set west [expr {$west - $widen_step}]
            set east [expr {$east + $widen_step}]
            utl::report "Chain $chain: strip widened to [expr {$west / double($dbu)}] .. [expr {$east / double($dbu)}] um for [$inst getName]"
        }
    }
    lassign [[lindex [lindex $members 0] 0] getLocation] x y
    utl::report "Chain $chain: [llength $members] new registers from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# Logic goes to the middle of what it connects, a few rounds so that chains
# of new gates settle between their ends, and then to the nearest gap.
set logic {}
foreach inst $new_cells {
    if {![is_register $inst]} {
        lappend logic $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $logic {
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
foreach inst $logic {
    lassign [$inst getLocation] x y
    if {![put $inst $x $y [$core xMin] [$core xMax] [$core yMin] [$core yMax]]} {
        utl::error FLW 922 "No free gap for [$inst getName]"
    }
}

#-------------------------------------------------------------------------------
# Legalize the new cells only
#-------------------------------------------------------------------------------
# Start cells stay LOCKED until the fill, through the repair's own
# legalizing too. So do the new registers, already on free sites, because
# the legalizer moves cells towards their nets on a routed layout and took
# registers out of their strips.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $new_cells {
    if {[is_register $inst]} {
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
# registers, gets a new leaf buffer, of the same cell and on the same parent
# net as the nearest leaf buffer, and placed beside it, which later groups
# within reach share. The long wire then hangs on the new buffer and not on
# the parent net, where a first try at the group's place raised the slew at
# an SRAM clock buffer to 95.8 ps. A parent net takes two new buffers at
# most, since six on one BUFx5 net gave 88.4 ps.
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

set reach        [expr {round(15.0 * $dbu)}]
set leaf_added   [dict create]
set parent_added [dict create]
set new_leaves   {}
set shared       {}
dict for {chain members} $groups {
    set registers [lmap member $members { lindex $member 0 }]
    set xs [lmap inst $registers { lindex [center $inst] 0 }]
    set ys [lmap inst $registers { lindex [center $inst] 1 }]
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set count [llength $registers]

    # Start leaf within reach with room for four new registers, then a new
    # leaf of an earlier group within reach with room for twelve.
    set clock ""
    lassign [nearest $leaves $x $y] leaf distance
    set leaf_clock [lindex $leaf 3]
    set added [expr {[dict exists $leaf_added [$leaf_clock getName]] ? [dict get $leaf_added [$leaf_clock getName]] : 0}]
    if {$distance <= $reach && $added + $count <= 4} {
        set clock $leaf_clock
    }
    if {$clock eq "" && [llength $shared] > 0} {
        lassign [nearest $shared $x $y] leaf distance
        set leaf_clock [lindex $leaf 3]
        if {$distance <= $reach && [dict get $leaf_added [$leaf_clock getName]] + $count <= 12} {
            set clock $leaf_clock
        }
    }

    # Otherwise a new leaf buffer beside the nearest start leaf whose parent
    # net has taken fewer than two new buffers.
    if {$clock eq ""} {
        set driver ""
        foreach entry [lsort -real -index 4 [lmap leaf $leaves {
                concat $leaf [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] }]] {
            set parent [[[lindex $entry 2] findITerm A] getNet]
            if {![dict exists $parent_added [$parent getName]] || [dict get $parent_added [$parent getName]] < 2} {
                set driver [lindex $entry 2]
                break
            }
        }
        set parent [[$driver findITerm A] getNet]
        dict incr parent_added [$parent getName]
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_$chain]
        set clock  [odb::dbNet_create $block eco_clknet_$chain]
        $clock setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $clock
        lassign [$driver getLocation] driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        lappend new_leaves $buffer
        lappend shared [list $x $y $buffer $clock]
    }

    dict incr leaf_added [$clock getName] $count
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
