#===============================================================================
# floorplan.tcl  Macros, feedthrough columns and pins
#===============================================================================
source [file join [file dirname [info script]] query.tcl]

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

#-------------------------------------------------------------------------------
# SRAMs by owner
#-------------------------------------------------------------------------------
# Each wrapper holds its macro as u_ram, so the owner is the wrapper.
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_[a-z0-9_]+)[./]u_ram$} [$inst getName] -> owner]} {
        utl::error FLW 901 "SRAM [$inst getName] has no wrapper of the floorplan"
    }
    dict set macros $owner $inst
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc on_grid {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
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

set row_top [expr {$core_y0 + [microns [[[dict get $macros u_smp_mem] getMaster] getHeight]]}]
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
# The bus crosses over the south row on M6, which the SRAMs leave free. Its
# first register stage stands in a column at the west edge and its second at
# the east edge, so both port paths are short and the middle path gets the
# whole cycle.
set band_y0       [expr {$core_y0 + 4}]
set band_y1       [expr {$row_top - 4}]
set column_width  6.0

# The first stage is fed straight from ft_in.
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
