#===============================================================================
# slices_check.tcl  Scripted registers outside their bit slice
#===============================================================================
# Reads SLICE_DB (a database) or SLICE_DEF (a DEF), and exits 1 on any
# register outside its slice row or on a design without scripted registers.
source [file join [file dirname [info script]] slice_map.tcl]

if {[info exists ::env(SLICE_DB)]} {
    set source $::env(SLICE_DB)
    read_db $source
} else {
    set source $::env(SLICE_DEF)
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $source
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set members [slice_members $block]
set boxes   [slice_boxes $block $members]

puts "slices: [$block getName] from $source"

# Each register outside its strip, with its box and the strip's, in um
set checked 0
set outside 0
dict for {slice insts} $members {
    lassign [dict get $boxes $slice] x0 y0 x1 y1
    foreach inst $insts {
        set box [$inst getBBox]
        incr checked
        if {[$box xMin] < round($x0 * $dbu) || [$box xMax] > round($x1 * $dbu) ||
            [$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
            incr outside
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {double($value) / $dbu}
            }]
            puts [format "outside %s row %d: %s at %.3f %.3f %.3f %.3f, slice %.3f %.3f %.3f %.3f" \
                      {*}$slice [$inst getName] {*}$corners $x0 $y0 $x1 $y1]
        }
    }
}

puts "slices: $checked registers checked, $outside outside their slice"
if {$checked == 0 || $outside > 0} {
    exit 1
}
