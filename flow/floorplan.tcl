#===============================================================================
# floorplan.tcl  Macros, feedthrough columns and pins
#===============================================================================
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die     [$block getDieArea]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]

set macros [srams_by_owner $block]

#-------------------------------------------------------------------------------
# South row
#-------------------------------------------------------------------------------
# The 256x128 stores stand flush with the south core edge and face their pins
# (west edge in R0, east edge in MY) to the logic that uses them. Above the
# working store the engine band reaches down to its pins. A channel takes its
# least width and a share of what is left, which all goes to the lanes. A gap
# of 4 um holds only the two 2 um halos, so no rows survive in it.
set south_row {
    channel    16 0
    u_smp_mem  MY
    channel    12 0
    u_spec_mem R0
    gap         4
    u_ws_mem0  R0
    gap         4
    u_ws_mem1  MY
    gap         4
    u_acc_mem0 MY
    channel    16 1
    u_acc_mem1 R0
    gap         4
    u_acc_mem2 MY
    channel    16 1
    u_acc_mem3 R0
    channel    16 0
}

set row_top [expr {$core_y0 + [microns [[[dict get $macros u_smp_mem] getMaster] getHeight]]}]
set macros  [lindex [place_south_row $macros $south_row] 0]

#-------------------------------------------------------------------------------
# North band
#-------------------------------------------------------------------------------
# The code store stands flush with the north edge between the control block
# (capture, ring node, registers) and the engine, pins east toward the
# multipliers.
set code      [dict get $macros u_code_mem]
set code_x0   [expr {$core_x0 + 0.21 * ($core_x1 - $core_x0)}]
set code_y0   [expr {$core_y1 - [microns [[$code getMaster] getHeight]]}]
set code_x1   [expr {$code_x0 + [microns [[$code getMaster] getWidth]]}]
place_sram $code $code_x0 [expr {$code_y0 - $row_height / 2}] MY
dict unset macros u_code_mem

if {[dict size $macros]} {
    utl::error FLW 903 "SRAMs without a place: [dict keys $macros]"
}

#-------------------------------------------------------------------------------
# Feedthrough columns
#-------------------------------------------------------------------------------
set band_y0 [expr {$core_y0 + 4}]
set band_y1 [expr {$row_top - 4}]
feedthrough_columns $block $band_y0 $band_y1 6.0

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------
# Feedthrough bit i enters and leaves at the same height on M6.
set width 0
while {[$block findBTerm "ft_in\[$width\]"] ne "NULL"} {
    incr width
}
for {set bit 0} {$bit < $width} {incr bit} {
    set y [expr {$band_y0 + ($band_y1 - $band_y0) * ($bit + 0.5) / $width}]
    place_pin -pin_name "ft_in\[$bit\]"  -layer M6 -location [list 0 $y]       -force_to_die_boundary
    place_pin -pin_name "ft_out\[$bit\]" -layer M6 -location [list $die_x1 $y] -force_to_die_boundary
}

# Scan pins go into the channels of the south row, away from the SRAMs.
set exclusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin]} continue
    set x0 [expr {double([$box xMin]) / $dbu - 2}]
    set x1 [expr {double([$box xMax]) / $dbu + 2}]
    lappend exclusions -exclude bottom:$x0-$x1
}

set control_x1 [expr {$code_x0 - 2}]
set_io_pin_constraint -region left:[expr {$row_top + 2}]-[expr {$die_y1 - 2}] \
    -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region top:2-$control_x1 \
    -pin_names [get_ports {ring_* rst_n}]
set_io_pin_constraint -region top:[expr {$code_x1 + 4}]-[expr {$die_x1 - 2}] \
    -pin_names [get_ports {det_*}]
set_io_pin_constraint -region top:[expr {$die_x1 / 2 - 5}]-[expr {$die_x1 / 2 + 5}] \
    -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions
