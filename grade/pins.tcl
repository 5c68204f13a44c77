#===============================================================================
# pins.tcl  Release 1.0's signal pins, put back before placement
#===============================================================================
# Sourced before global placement, in place of flow/slices.tcl, which it
# runs first. The pin placement step ahead of it places pins by the netlist's
# own connectivity; every signal pin is put back here where release 1.0's
# routed layout flow-5 has it (grade/release_1_0_pins.txt), so that each
# layout's abstract is a drop-in for the chip's. Sign-off's [frozen] table
# checks the result on every routed derivative, and make grade-pins-check on
# release 1.0.
source [file join [file dirname [info script]] .. flow slices.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {[$block getDefUnits] != 1000} {
    utl::error FLW 2 "the pin table is in units of 1/1000 um, the block has [$block getDefUnits]"
}

set table [open [file join [file dirname [info script]] release_1_0_pins.txt]]
set placed [dict create]
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 3 "pin $name on $layer_name of release 1.0 is not in the netlist"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # The database calls DEF's FIXED status FIRM.
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    dict set placed $name 1
}
close $table

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        utl::error FLW 4 "pin [$bterm getName] has no place in release 1.0"
    }
}
utl::report "Pins placed as in release 1.0: [dict size $placed]"
