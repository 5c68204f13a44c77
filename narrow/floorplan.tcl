#===============================================================================
# floorplan.tcl  Macros, feedthrough columns and pins of the narrow bank
#===============================================================================
source [file join [file dirname [info script]] .. flow query.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set row_height [microns [$site getHeight]]
set core       [$block getCoreArea]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]
set core_x1    [microns [$core xMax]]
set core_y1    [microns [$core yMax]]

#-------------------------------------------------------------------------------
# SRAMs by owner
#-------------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_[a-z0-9_]+)[./]u_ram$} [$inst getName] -> owner]} {
        utl::error FLW 921 "SRAM [$inst getName] has no wrapper of the floorplan"
    }
    dict set macros $owner $inst
}

# The lower left corner goes on the row grid. place_macro also puts the pins
# on their tracks, which can move the macro off the grid, so lower rows are
# tried until both hold.
proc place_sram {inst x y orientation} {
    set core   [[ord::get_db_block] getCoreArea]
    set site   [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set x [expr {[microns [$core xMin]] + floor(($x - [microns [$core xMin]]) / [microns $step_x] + 1e-6) * [microns $step_x]}]
    set y [expr {[microns [$core yMin]] + floor(($y - [microns [$core yMin]]) / [microns $step_y] + 1e-6) * [microns $step_y]}]
    for {set try 0} {$try < 16} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        lassign [$inst getLocation] placed_x placed_y
        if {($placed_x - [$core xMin]) % $step_x == 0 && ($placed_y - [$core yMin]) % $step_y == 0} {
            return
        }
        set y [expr {$y - [microns $step_y]}]
    }
    utl::error FLW 922 "SRAM [$inst getName] found no place on the row grid"
}

proc sram_width {inst} {
    microns [[$inst getMaster] getWidth]
}

proc sram_height {inst} {
    microns [[$inst getMaster] getHeight]
}

#-------------------------------------------------------------------------------
# South row
#-------------------------------------------------------------------------------
# The macros take 108.7 um of the 186.1 um row, so each channel gets what its
# cells and pins need, from the area that each region held in release 3.0's
# placed layout. Each choice was judged at placement and global route:
# - The two working-store halves stand in one column, pins west across a
#   6 um channel, which frees 12 um of the row. In the middle of the row
#   with 4 um at its pins, the lower half's data escaped west over the
#   spectrum store and overflowed 304 tracks at that store's pin edge. At
#   the east end it overflows nowhere.
# - The sample and spectrum stores face their pins across release 3.0's
#   12 um channel, which held its only overflow.
# - Each edge column holds the feedthrough registers with their port and
#   hold buffers. At 5 um the feedthrough wires overflowed at the sample
#   store's back edge. The east column is 1 um wider, since beside the
#   working store's halo they overflowed at that store's back edge.
# - Stores back to back keep 4 um, their two halos. At 2 um the spectrum
#   store's pin edge overflowed by 54 tracks.
# - The two lane channels share what is left, about 19.2 um each. At
#   17.7 um single tracks overflowed inside them, away from any pin edge.
set south_row {
    channel    6 0
    u_smp_mem  MY
    channel   12 0
    u_spec_mem R0
    gap        4
    u_acc_mem0 MY
    channel   16 1
    u_acc_mem1 R0
    gap        4
    u_acc_mem2 MY
    channel   16 1
    u_acc_mem3 R0
    channel    6 0
    u_ws_mem0  R0
    channel    7 0
}
set stacked u_ws_mem1

set fixed  0.0
set shares 0.0
set items {}
for {set index 0} {$index < [llength $south_row]} {} {
    set item [lindex $south_row $index]
    switch -- $item {
        channel {
            lassign [lrange $south_row $index+1 $index+2] least share
            set fixed  [expr {$fixed + $least}]
            set shares [expr {$shares + $share}]
            lappend items [list channel $least $share]
            incr index 3
        }
        gap {
            set fixed [expr {$fixed + [lindex $south_row $index+1]}]
            lappend items [list gap [lindex $south_row $index+1]]
            incr index 2
        }
        default {
            if {![dict exists $macros $item]} {
                utl::error FLW 923 "SRAM $item is not in the netlist"
            }
            set fixed [expr {$fixed + [sram_width [dict get $macros $item]]}]
            lappend items [list macro $item [lindex $south_row $index+1]]
            incr index 2
        }
    }
}
set spare [expr {$core_x1 - $core_x0 - $fixed}]
if {$spare < 0} {
    utl::error FLW 924 [format "South row needs %.1f um more core width" [expr {-$spare}]]
}
utl::report [format "South row: %.1f um fixed, %.1f um shared by the lane channels" $fixed $spare]

set x $core_x0
foreach item $items {
    switch -- [lindex $item 0] {
        channel { set x [expr {$x + [lindex $item 1] + $spare * [lindex $item 2] / $shares}] }
        gap     { set x [expr {$x + [lindex $item 1]}] }
        macro {
            lassign $item kind owner orientation
            set inst [dict get $macros $owner]
            place_sram $inst $x $core_y0 $orientation
            dict unset macros $owner
            set x [expr {$x + [sram_width $inst]}]
        }
    }
}

# The second half stands on the first, one halo pair above it.
set lower [[$block findInst u_ws_mem0.u_ram] getBBox]
set upper [dict get $macros $stacked]
place_sram $upper [microns [$lower xMin]] [expr {[microns [$lower yMax]] + 4 + $row_height - 1e-6}] R0
dict unset macros $stacked

set row_top [expr {$core_y0 + [sram_height [$block findInst u_smp_mem.u_ram]]}]

#-------------------------------------------------------------------------------
# North band
#-------------------------------------------------------------------------------
# The code store moves west, 8 um from the core edge, pins east toward the
# multipliers, so that the engine band east of it keeps release 3.0's
# width. Release 3.0's north-west corner held only 180 um2 of control logic
# in 2,200 um2 of rows, and the control block now fills the top of the
# sample channel instead.
set code    [dict get $macros u_code_mem]
set code_x0 [expr {$core_x0 + 8}]
set code_y0 [expr {$core_y1 - [sram_height $code]}]
place_sram $code $code_x0 [expr {$code_y0 - $row_height / 2}] MY
dict unset macros u_code_mem

if {[dict size $macros]} {
    utl::error FLW 925 "SRAMs without a place: [dict keys $macros]"
}

#-------------------------------------------------------------------------------
# Feedthrough columns
#-------------------------------------------------------------------------------
# The first register stage stands in 4 um at the west edge and the second
# in 4 um at the east edge.
set band_y0      [expr {$core_y0 + 4}]
set band_y1      [expr {$row_top - 4}]
set column_width 4.0

set stages [dict create first {} second {}]
foreach inst [$block getInsts] {
    if {![string match u_ft.* [$inst getName]] || ![is_register $inst]} continue
    if {[string match *dbBTerm* [source_of [[$inst findITerm D] getNet]]]} {
        dict lappend stages first $inst
    } else {
        dict lappend stages second $inst
    }
}

foreach {stage x0 x1} [list \
        first  $core_x0                          [expr {$core_x0 + $column_width}] \
        second [expr {$core_x1 - $column_width}] $core_x1] {
    set region [odb::dbRegion_create $block ft_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
    set group [odb::dbGroup_create $region ft_$stage]
    foreach inst [dict get $stages $stage] {
        $group addInst $inst
    }
    utl::report "Feedthrough stage $stage: [llength [dict get $stages $stage]] registers"
}

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
