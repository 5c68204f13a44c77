#===============================================================================
# path_classes.tcl  Setup slack by path class at one corner
#===============================================================================
# For each class of paths that the 1.1 GHz grade names, the worst setup
# slack, the endpoints within 100 ps of failing and the failing ones, with
# the worst path of each class. An endpoint counts in the class of its worst
# path. Reads the layout as load.tcl does (LAYOUT_DEF, LAYOUT_CORNER,
# LAYOUT_SDC, LAYOUT_SPEF or LAYOUT_ESTIMATE, LAYOUT_IDEAL_CLOCKS).
source [file join [file dirname [info script]] load.tcl]

set near_ps 100.0

# The class of a path from its start and end point names and clocks. The
# first rule that matches wins.
proc path_class {from to from_clock to_clock} {
    if {$from eq "rst_n" && $to eq "det_tvalid"} { return "rst_n to det_tvalid" }
    if {[string match smp_* $from] && $to eq "smp_tready"} { return "smp_* to smp_tready" }
    if {$from eq "rst_n" || $from eq "ring_rst_n"} { return "resets" }
    if {$from_clock ne $to_clock && $from_clock ne "" && $to_clock ne ""} { return "crossings" }
    if {[string match u_engine.u_operand.* $from] && [string match u_engine.g_cmul* $to]} {
        return "engine multiplier"
    }
    # The add stage's word register closes the loop: forwarding select,
    # saturating add and field update, from the SRAM or from itself.
    if {[regexp {^u_lane\d\.word_q} $to]} { return "accumulate loop" }
    if {[regexp {^u_\w*mem\d?\.u_ram/} $from]} { return "SRAM outputs" }
    if {[regexp {^u_\w*mem\d?\.u_ram/} $to]} { return "SRAM inputs" }
    if {[regexp {^(det_|ft_|smp_)} $from] || [regexp {^(det_|ft_|smp_)} $to]} {
        return "detection, feedthrough and sample ports"
    }
    if {[string match scan_* $from] || [string match scan_* $to]} { return "scan ports" }
    if {[string match u_engine.* $to]} { return "other engine" }
    if {[regexp {^u_lane\d\.u_power\.} $to]} { return "lane power" }
    if {[regexp {^u_lane\d\.} $to]} { return "other lane" }
    return "other"
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "" }
    return [get_name $clock]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $near_ps -sort_by_slack]
array set count {}
array set failing {}
array set worst {}
array set worst_path {}
foreach path_end $ends {
    set from  [get_full_name [get_property $path_end startpoint]]
    set to    [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $from $to [clock_name [get_property $path_end startpoint_clock]] \
                   [clock_name [get_property $path_end endpoint_clock]]]
    if {![info exists count($class)]} {
        set count($class) 0
        set failing($class) 0
        set worst($class) $slack
        set worst_path($class) "$from -> $to"
    }
    incr count($class)
    if {$slack < 0} { incr failing($class) }
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) "$from -> $to"
    }
}

# Classes with no endpoint near failing still get their worst slack.
set checked {
    "engine multiplier"       {-from u_engine.u_operand.* -to u_engine.g_cmul*}
    "accumulate loop"         {-to u_lane*.word_q*}
    "rst_n to det_tvalid"     {-from rst_n -to det_tvalid}
    "smp_* to smp_tready"     {-from smp_* -to smp_tready}
    "SRAM outputs"            {-from [get_cells {u_*mem*.u_ram}]}
    "SRAM inputs"             {-to [get_cells {u_*mem*.u_ram}]}
}
foreach {class filter} $checked {
    if {[info exists count($class)]} continue
    set path_end [lindex [eval find_timing_paths -path_delay max $filter] 0]
    set count($class) 0
    set failing($class) 0
    if {$path_end eq ""} {
        set worst($class) "none"
        set worst_path($class) "no path"
    } else {
        set worst($class) [get_property $path_end slack]
        set worst_path($class) "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
}

puts "PATH CLASSES corner $::env(LAYOUT_CORNER), endpoints within $near_ps ps of failing"
puts [format "%-42s %9s %6s %6s  %s" class worst_ps near fail "worst path"]
foreach class [lsort [array names count]] {
    set shown [expr {$worst($class) eq "none" ? "none" : [format %.1f $worst($class)]}]
    puts [format "%-42s %9s %6d %6d  %s" $class $shown $count($class) $failing($class) \
              $worst_path($class)]
}

# Hold into the SRAMs, whose clock pins come late off the tree
set path_end [lindex [find_timing_paths -path_delay min -to [get_cells {u_*mem*.u_ram}]] 0]
puts [format "%-42s %9.1f  %s" "SRAM input hold" [get_property $path_end slack] \
          "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"]
report_worst_slack -max -digits 1
