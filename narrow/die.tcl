#===============================================================================
# die.tcl  Outline of the narrow bank
#===============================================================================
source [file join [file dirname [info script]] .. flow query.tcl]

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

lassign [cell_and_macro_area $block] cell_area macro_area

set core_height [expr {$die_height - 2 * $margin}]
set rows        [expr {round($core_height / 0.270)}]
set tap         [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {$rows * (2 + $core_width / 25.0 / 2) * [$tap getWidth] * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]

utl::report [format "Die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
                 $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
utl::report [format "Cells %.0f um2, macros %.0f um2, taps about %.0f um2, utilization %.1f%%" \
                 $cell_area $macro_area $tap_area [expr {100 * $utilization}]]

if {$utilization > $utilization_max} {
    utl::error FLW 920 [format "The cells fill %.1f%% of the narrow core, more than %.0f%%" \
                            [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}
