#===============================================================================
# macro_row.tcl  SRAM placement and feedthrough columns by query
#===============================================================================

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc on_grid {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Each wrapper holds its macro as u_ram, so the owner is the wrapper.
proc srams_by_owner {block} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {^(u_[a-z0-9_]+)[./]u_ram$} [$inst getName] -> owner]} {
            utl::error FLW 901 "SRAM [$inst getName] has no wrapper of the floorplan"
        }
        dict set macros $owner $inst
    }
    return $macros
}

# Lower left corner on the placement grid of the core. place_macro also
# aligns the pins to the routing tracks, which can move the macro off the row
# grid, so lower rows are tried until the placed corner lies on both.
proc place_sram {inst x y orientation} {
    set core   [[ord::get_db_block] getCoreArea]
    set row    [lindex [[ord::get_db_block] getRows] 0]
    set site   [$row getSite]
    set x      [on_grid $x [microns [$core xMin]] [microns [$site getWidth]]]
    set y      [on_grid $y [microns [$core yMin]] [microns [$site getHeight]]]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    for {set try 0} {$try < 16} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        lassign [$inst getLocation] placed_x placed_y
        if {($placed_x - [$core xMin]) % $step_x == 0 && ($placed_y - [$core yMin]) % $step_y == 0} {
            return
        }
        set y [expr {$y - [microns $step_y]}]
    }
    utl::error FLW 902 "SRAM [$inst getName] found no place on the row grid"
}

# The row is a list of "channel LEAST SHARE", "gap WIDTH" and "OWNER
# ORIENTATION", west to east, flush with the south core edge. A channel takes
# its least width and its share of what is left. Returns the SRAMs that are
# still to be placed and the width that the shares divided.
proc place_south_row {macros south_row} {
    set core    [[ord::get_db_block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]

    set shares 0.0
    set fixed  0.0
    set items  {}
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
                set width [lindex $south_row $index+1]
                set fixed [expr {$fixed + $width}]
                lappend items [list gap $width]
                incr index 2
            }
            default {
                if {![dict exists $macros $item]} {
                    utl::error FLW 904 "SRAM $item is not in the netlist"
                }
                set width [microns [[[dict get $macros $item] getMaster] getWidth]]
                set fixed [expr {$fixed + $width}]
                lappend items [list macro $item [lindex $south_row $index+1]]
                incr index 2
            }
        }
    }
    set spare [expr {$core_x1 - $core_x0 - $fixed}]
    if {$spare < 0} {
        utl::error FLW 902 [format "South row needs %.1f um more core width" [expr {-$spare}]]
    }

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
                set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
            }
        }
    }
    list $macros $spare
}

# The bus crosses over the south row on M6, which the SRAMs leave free. Its
# first register stage, fed straight from ft_in, stands in a column at the
# west edge and its second at the east edge, so both port paths are short and
# the middle path gets the whole cycle.
proc feedthrough_columns {block band_y0 band_y1 column_width} {
    set dbu     [$block getDbUnitsPerMicron]
    set core    [$block getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_x1 [microns [$core xMax]]

    set stages [dict create first {} second {}]
    foreach inst [$block getInsts] {
        if {![string match u_ft.* [$inst getName]] || ![is_register $inst]} continue
        set source [source_of [[$inst findITerm D] getNet]]
        if {[string match *dbBTerm* $source]} {
            dict lappend stages first $inst
        } else {
            dict lappend stages second $inst
        }
    }

    foreach {stage x0 x1} [list \
            first  $core_x0                              [expr {$core_x0 + $column_width}] \
            second [expr {$core_x1 - $column_width}]     $core_x1] {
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
}
