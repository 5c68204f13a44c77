#===============================================================================
# die.tcl  Frozen die and core outline
#===============================================================================

# Outline at RTL freeze: 1.6:1 at 53% utilization of the core by cells, taps
# and macros, derived in the specification (Section 10.1). Pins, macros and
# the grid are placed against these figures, so they stay fixed when the
# netlist changes.
source [file join [file dirname [info script]] query.tcl]

set ::env(DIE_AREA)  "0 0 224.208 140.130"
set ::env(CORE_AREA) "2.160 2.160 222.048 137.970"

# The floorplan may reach 56% before the derivation must be redone.
set utilization_max 0.56

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#-------------------------------------------------------------------------------
# Measured area
#-------------------------------------------------------------------------------
lassign [cell_and_macro_area $block] cell_area macro_area

# Taps stand at both row ends and about every 25 um, one row in two.
foreach library [$db getLibs] {
    if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$library findSite $::env(PLACE_SITE)]
    }
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set rows        [expr {round($core_height / $row_height)}]
set tap         [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_total   [expr {$rows * (2 + $core_width / 25.0 / 2) * $tap_area}]

#-------------------------------------------------------------------------------
# Fit
#-------------------------------------------------------------------------------
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area + $tap_total) / $core_area}]

utl::report [format "Cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
                 $cell_area $macro_area $tap_total]
utl::report "Die  $::env(DIE_AREA)"
utl::report "Core $::env(CORE_AREA)"
utl::report [format "Floorplan utilization %.1f%%" [expr {100 * $utilization}]]

if {$utilization > $utilization_max} {
    utl::error FLW 900 [format "The cells no longer fit the frozen outline:\
        %.1f%% of the core against at most %.0f%%. Derive a new outline and\
        move the pins and macros with it." [expr {100 * $utilization}] \
        [expr {100 * $utilization_max}]]
}
