#===============================================================================
# die.tcl  Outline of the narrow bank
#===============================================================================

# Release 1.0's height and margins, and the width that the row of sixteen
# banks allows, cut down to whole placement sites.
set die_height 140.130
set width_max  190.500
set margin     2.160
set site_width 0.054

set core_width [expr {floor(($width_max - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$die_height - $margin}]]

#-------------------------------------------------------------------------------
# Utilization
#-------------------------------------------------------------------------------
# Counted as for release 1.0: each DFFHQN at its scan twin's size, taps at
# both row ends and every 25 um in one row of two. The cells must leave the
# free rows at about half density once routed.
set utilization_max 0.66

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set core_height [expr {$die_height - 2 * $margin}]
set rows        [expr {round($core_height / 0.270)}]
set tap_area    [expr {$rows * (2 + $core_width / 25.0 / 2) * [master_area [$db findMaster $::env(TAP_CELL_NAME)]]}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]

utl::report [format "Die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
                 $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
utl::report [format "Cells %.0f um2, macros %.0f um2, taps about %.0f um2, utilization %.1f%%" \
                 $cell_area $macro_area $tap_area [expr {100 * $utilization}]]

if {$utilization > $utilization_max} {
    utl::error FLW 920 [format "The cells fill %.1f%% of the narrow core, more than %.0f%%" \
                            [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}
