#===============================================================================
# die.tcl  Die and core outline from the measured cell area
#===============================================================================

# cells, taps and SRAMs over the core; die width over height
set utilization 0.53
set die_aspect  1.6
set margin      2.16

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#-------------------------------------------------------------------------------
# Measured area
#-------------------------------------------------------------------------------
# Every DFFHQN becomes its SDFH twin after the floorplan, so it is counted at
# the scan cell's size.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand at both row ends and about every 25 um, one row in two.
foreach library [$db getLibs] {
    if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$library findSite $::env(PLACE_SITE)]
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set tap         [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

#-------------------------------------------------------------------------------
# Outline
#-------------------------------------------------------------------------------
# (1.6 h - 2m)(h - 2m) = core area, solved for the die height h, then snapped
# to whole rows and sites.
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# The taps follow the outline, so it is worked out twice.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set b [expr {-2.0 * $margin * ($die_aspect + 1)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_height  [expr {(-$b + sqrt($b * $b - 4 * $die_aspect * $c)) / (2 * $die_aspect)}]
    set core_height [snap [expr {$die_height - 2 * $margin}] $row_height]
    set core_width  [snap [expr {$die_aspect * ($core_height + 2 * $margin) - 2 * $margin}] $site_width]
    set rows        [expr {round($core_height / $row_height)}]
    set taps        [expr {$rows * (2 + $core_width / 25.0 / 2)}]
    set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

set die_height [expr {$core_height + 2 * $margin}]
set die_width  [expr {$die_aspect * $die_height}]
set margin_x   [snap [expr {($die_width - $core_width) / 2}] 0.001]
set die_width  [expr {$core_width + 2 * $margin_x}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin \
                          [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
                 $cell_area $macro_area [expr {$taps * $tap_area}]]
utl::report "Die  $::env(DIE_AREA)"
utl::report "Core $::env(CORE_AREA)"
