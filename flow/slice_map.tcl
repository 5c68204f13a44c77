#===============================================================================
# slice_map.tcl  Bit slices of the engine and lane registers
#===============================================================================
# Each lane owns one slice in the engine band and one beside its accumulator
# store. A slice holds four rows, lowest bits at the south, and every
# scripted register belongs to one row of one slice.

# {slice row} of a register, or nothing if the register is not scripted. Rows
# of a complex value: 0 and 1 for the real part, 2 and 3 for the imaginary.
proc slice_of {name} {
    regsub -all {\\} $name {} name
    regsub {\$_.*$} $name {} name

    # engine words of four 32-bit lanes
    set words {^u_engine\.(?:word_data|ws_wr_data|spec_wr_data|ln_data|u_butterfly\.out_data|u_code_select\.selected)\[(\d+)\]$}
    if {[regexp $words $name -> bit]} {
        return [list engine[expr {$bit / 32}] [expr {$bit % 32 / 8}]]
    }

    # The transposers are left to the placer. Each element connects a word of
    # one lane to a word of another, so no lane's slice suits it, and sliced
    # by row they spread their crossbar over the whole band.

    # operands, real and imaginary parts
    if {[regexp {^u_engine\.u_operand\.operand\[(\d+)\]$} $name -> bit]} {
        set part [expr {$bit % 34}]
        set row  [expr {$part < 17 ? $part * 2 / 17 : 2 + ($part - 17) * 2 / 17}]
        return [list engine[expr {$bit / 34}] $row]
    }
    if {[regexp {^u_engine\.u_butterfly\.term_(real|imag)\[(\d)\]\[(\d+)\]$} $name -> part point bit]} {
        set row [expr {($part eq "imag" ? 2 : 0) + $bit * 2 / 17}]
        return [list engine$point $row]
    }

    # multipliers, one per lane
    if {[regexp {^u_engine\.g_cmul\[(\d)\]\.u_cmul\.(low|high)_q\[(\d)\]\[(\d+)\]$} $name -> lane part term bit]} {
        set width [expr {$part eq "low" ? 25 : 24}]
        set row   [expr {($term < 2 ? 0 : 2) + $bit * 2 / $width}]
        return [list engine$lane $row]
    }
    if {[regexp {^u_engine\.g_cmul\[(\d)\]\.u_cmul\.(real|imag)_rounded_q\[(\d+)\]$} $name -> lane part bit]} {
        return [list engine$lane [expr {($part eq "imag" ? 2 : 0) + $bit * 2 / 20}]]
    }
    if {[regexp {^u_engine\.g_cmul\[(\d)\]\.u_cmul\.product\[(\d+)\]$} $name -> lane bit]} {
        return [list engine$lane [expr {$bit / 8}]]
    }

    # power and accumulate lanes: the accumulator word by bit within its
    # 32-bit field, so that the forwarding select of each bit stays in one row
    if {[regexp {^u_lane(\d)\.word_q\[(\d+)\]$} $name -> lane bit]} {
        return [list lane$lane [expr {$bit % 32 / 8}]]
    }
    if {[regexp {^u_lane(\d)\.(?:s1_data|pk_value|u_power\.[a-z_]+)\[(\d+)\]$} $name -> lane bit]} {
        return [list lane$lane [expr {min(3, $bit / 8)}]]
    }
    return {}
}

# The scripted registers of each row of each slice.
proc slice_members {block} {
    set members [dict create]
    foreach inst [$block getInsts] {
        set slice [slice_of [$inst getName]]
        if {$slice ne ""} {
            dict lappend members $slice $inst
        }
    }
    return $members
}

# The strip of each row of each slice, {x0 y0 x1 y1} in microns, sized to
# hold the row's registers at 40% density, which leaves the logic between
# them room for its wires. Registers are counted at the size of SDFHx1, so
# that later sizing does not move a strip.
proc slice_boxes {block members} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height    [expr {double([$site getHeight]) / $dbu}]
    set site_width    [expr {double([$site getWidth]) / $dbu}]
    set core_y0       [expr {double([$core yMin]) / $dbu}]
    set register_area [expr {1.35 * 0.27}]
    set density       0.4

    foreach inst [$block getInsts] {
        if {[regexp {^(u_[a-z0-9_]+)[./]u_ram$} [$inst getName] -> owner]} {
            dict set sram $owner $inst
        }
    }
    set boxes [dict create]

    # Engine band: north of the south row, east of the code store, west of
    # the peak search, one slice per lane from west to east. Each row's strip
    # lies across the middle of its quarter of the band, and the logic fills
    # the space between the strips.
    set row_top [microns [[[dict get $sram u_smp_mem] getBBox] yMax]]
    set x0 [expr {[microns [[[dict get $sram u_code_mem] getBBox] xMax]] + 4}]
    set x1 [expr {[microns [$core xMax]] - 20}]
    set y0 [expr {$row_top + 4}]
    set y1 [microns [$core yMax]]
    set width [expr {($x1 - $x0) / 4}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set left [expr {$x0 + $lane * $width}]
        for {set row 0} {$row < 4} {incr row} {
            if {![dict exists $members [list engine$lane $row]]} continue
            set count  [llength [dict get $members [list engine$lane $row]]]
            set rows   [expr {int(ceil($count * $register_area / $density / $width / $row_height))}]
            set middle [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / 4}]
            set bottom [expr {$core_y0 + round(($middle - $core_y0) / $row_height - $rows / 2.0) * $row_height}]
            dict set boxes [list engine$lane $row] \
                [list $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]]
        }
    }

    # Lane slices: a column against the data pins of the lane's own store,
    # rows stacked from bit 0 at the south and centered on the pins, so that
    # the middle of the lane channel stays free for the lanes' logic.
    for {set lane 0} {$lane < 4} {incr lane} {
        set inst  [dict get $sram u_acc_mem$lane]
        set box   [$inst getBBox]
        set low   [pin_height $inst rd_out\[0\]]
        set high  [pin_height $inst wd_in\[127\]]
        set total 0
        for {set row 0} {$row < 4} {incr row} {
            if {[dict exists $members [list lane$lane $row]]} {
                incr total [llength [dict get $members [list lane$lane $row]]]
            }
        }
        set width [expr {ceil($total * $register_area / $density / ($high - $low) / $site_width) * $site_width}]
        if {[$inst getOrient] eq "MY"} {
            set left [expr {[microns [$box xMax]] + 2}]
        } else {
            set left [expr {[microns [$box xMin]] - 2 - $width}]
        }
        set heights {}
        for {set row 0} {$row < 4} {incr row} {
            set count 0
            if {[dict exists $members [list lane$lane $row]]} {
                set count [llength [dict get $members [list lane$lane $row]]]
            }
            lappend heights [expr {int(ceil($count * $register_area / $density / $width / $row_height))}]
        }
        set middle [expr {($low + $high) / 2}]
        set bottom [expr {$core_y0 + round(($middle - $core_y0) / $row_height - [tcl::mathop::+ {*}$heights] / 2.0) * $row_height}]
        for {set row 0} {$row < 4} {incr row} {
            set top [expr {$bottom + [lindex $heights $row] * $row_height}]
            if {[lindex $heights $row] > 0} {
                dict set boxes [list lane$lane $row] [list $left $bottom [expr {$left + $width}] $top]
            }
            set bottom $top
        }
    }
    return $boxes
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_height {inst name} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set box [[$inst findITerm $name] getBBox]
    expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}
}
