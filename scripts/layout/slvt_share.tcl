#===============================================================================
# slvt_share.tcl  Share of super-low-threshold cells
#===============================================================================
source [file join [file dirname [info script]] load.tcl]

set limit_pct 32.0

# Taps, fill and decap carry no signal and are left out of both counts, as
# are the SRAMs. Tie cells and clock gates count as cells.
set cells      0
set slvt       0
set cell_area  0.0
set slvt_area  0.0
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}

if {$cells == 0} {
    puts "no standard cells in $::env(LAYOUT_DEF)"
    exit 1
}
set share_pct [expr {100.0 * $slvt / $cells}]
puts [format "%-10s %8s %8s %9s %9s" "" cells slvt share_pct limit_pct]
puts [format "%-10s %8d %8d %9.1f %9.1f" count $cells $slvt $share_pct $limit_pct]
puts [format "%-10s %8.0f %8.0f %9.1f" area_um2 $cell_area $slvt_area \
          [expr {100.0 * $slvt_area / $cell_area}]]
if {$share_pct > $limit_pct} {
    puts "SLVT share FAIL: [format %.1f $share_pct]% of cells, at most $limit_pct%"
    exit 1
}
puts "SLVT share PASS"
