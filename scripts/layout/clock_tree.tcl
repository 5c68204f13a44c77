#===============================================================================
# clock_tree.tcl  Pins of the clock tree behind one clock port
#===============================================================================

# Walks from the port through buffers, inverters, muxes and clock gates, and
# stops at register and SRAM clock pins. The result holds the tree's cells,
# every instance pin on the tree, and the sink pins.
proc clock_tree {port} {
    set cells {}
    set pins  {}
    set sinks {}
    set root  [[[ord::get_db_block] findBTerm $port] getNet]
    set nets  [get_nets [$root getName]]
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1

        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $pin
            set inst   [get_cells -of_objects $pin]
            set master [[sta::sta_to_db_inst $inst] getMaster]
            set gated  [expr {[$master findMTerm GCLK] ne "NULL"}]
            if {[$master isBlock] || ([$master isSequential] && !$gated)} {
                lappend sinks $pin
                continue
            }

            # A clock gate passes the clock from CLK only, never from its enables.
            if {$gated && [get_property $pin lib_pin_name] ne "CLK"} {
                lappend sinks $pin
                continue
            }
            lappend cells $inst
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend pins $output
                lappend nets [get_nets -quiet -of_objects $output]
            }
        }
    }
    dict create cells [lsort -unique $cells] pins $pins sinks $sinks
}
