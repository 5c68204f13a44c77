#===============================================================================
# slices.tcl  Bit-slice regions for engine and lane registers
#===============================================================================
# Each strip becomes a region whose registers must stay inside it.
source [file join [file dirname [info script]] slice_map.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set members [slice_members $block]
set boxes   [slice_boxes $block $members]

dict for {slice box} $boxes {
    lassign $slice name row
    lassign $box x0 y0 x1 y1
    set label  slice_${name}_row$row
    set region [odb::dbRegion_create $block $label]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $label]
    foreach inst [dict get $members $slice] {
        $group addInst $inst
    }
    utl::report [format "%-20s %4d registers in %6.1f %6.1f %6.1f %6.1f" $label \
                     [llength [dict get $members $slice]] $x0 $y0 $x1 $y1]
}
