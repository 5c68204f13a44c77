#===============================================================================
# floorplan.tcl  Macros, feedthrough columns and pins of the narrow bank
#===============================================================================
source [file join [file dirname [info script]] .. flow query.tcl]
source [file join [file dirname [info script]] .. flow macro_row.tcl]

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set row_height [microns [$site getHeight]]
set core       [$block getCoreArea]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]
set core_y1    [microns [$core yMax]]
set macros     [srams_by_owner $block]

#-------------------------------------------------------------------------------
# South row
#-------------------------------------------------------------------------------
# The macros take 108.7 um of the 186.1 um row, so each channel gets what its
# cells and pins need, from the area that each region held in release 3.0's
# placed layout. Each choice was judged at placement and global route:
# - The two working-store halves stand in one column, pins west across a
#   6 um channel, which frees 12 um of the row. In the middle of the row
#   with 4 um at its pins, the lower half's data escaped west over the
#   spectrum store and overflowed 304 tracks at that store's pin edge. At
#   the east end it overflows nowhere.
# - The sample and spectrum stores face their pins across release 3.0's
#   12 um channel, which held its only overflow.
# - Each edge column holds the feedthrough registers with their port and
#   hold buffers. At 5 um the feedthrough wires overflowed at the sample
#   store's back edge. The east column is 1 um wider, since beside the
#   working store's halo they overflowed at that store's back edge.
# - Stores back to back keep 4 um, their two halos. At 2 um the spectrum
#   store's pin edge overflowed by 54 tracks.
# - The two lane channels share what is left, about 19.2 um each. At
#   17.7 um single tracks overflowed inside them, away from any pin edge.
set south_row {
    channel    6 0
    u_smp_mem  MY
    channel   12 0
    u_spec_mem R0
    gap        4
    u_acc_mem0 MY
    channel   16 1
    u_acc_mem1 R0
    gap        4
    u_acc_mem2 MY
    channel   16 1
    u_acc_mem3 R0
    channel    6 0
    u_ws_mem0  R0
    channel    7 0
}
set stacked u_ws_mem1

lassign [place_south_row $macros $south_row] macros spare
utl::report [format "South row: %.1f um shared by the lane channels" $spare]

# The second half stands on the first, one halo pair above it.
set lower [[$block findInst u_ws_mem0.u_ram] getBBox]
place_sram [dict get $macros $stacked] [microns [$lower xMin]] \
    [expr {[microns [$lower yMax]] + 4 + $row_height - 1e-6}] R0
dict unset macros $stacked

set row_top [expr {$core_y0 + [microns [[[$block findInst u_smp_mem.u_ram] getMaster] getHeight]]}]

#-------------------------------------------------------------------------------
# North band
#-------------------------------------------------------------------------------
# The code store moves west, 8 um from the core edge, pins east toward the
# multipliers, so that the engine band east of it keeps release 3.0's
# width. Release 3.0's north-west corner held only 180 um2 of control logic
# in 2,200 um2 of rows, and the control block now fills the top of the
# sample channel instead.
set code    [dict get $macros u_code_mem]
set code_x0 [expr {$core_x0 + 8}]
set code_y0 [expr {$core_y1 - [microns [[$code getMaster] getHeight]]}]
place_sram $code $code_x0 [expr {$code_y0 - $row_height / 2}] MY
dict unset macros u_code_mem

if {[dict size $macros]} {
    utl::error FLW 925 "SRAMs without a place: [dict keys $macros]"
}

#-------------------------------------------------------------------------------
# Feedthrough columns
#-------------------------------------------------------------------------------
# The first register stage stands in 4 um at the west edge and the second
# in 4 um at the east edge.
feedthrough_columns $block [expr {$core_y0 + 4}] [expr {$row_top - 4}] 4.0

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
