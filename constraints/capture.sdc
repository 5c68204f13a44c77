#===============================================================================
# capture.sdc  At-speed scan capture, functional clocks
#===============================================================================
# Times in ps, capacitance in fF.

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Edges at every pin of the trees stay under 80 ps, the kit's 60 ps bar for
# clock pins at typical with the slow corner's slower edges.
set_max_transition -clock_path 80 [all_clocks]

#-------------------------------------------------------------------------------
# Mode
#-------------------------------------------------------------------------------
# Launch and capture: every scan flop takes its functional input and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers stay bypassed after the load, as in shift.
set_case_analysis 1 [get_ports test_mode]

# Pattern generation holds both reset pins inactive between the launch and
# capture pulses. Held here, the bypass carries no path from either pin into
# the synchronous resets, the clock gate enables or the ring node's copy of
# the core reset.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

#-------------------------------------------------------------------------------
# Port drive and load
#-------------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

#-------------------------------------------------------------------------------
# core_clk: samples, west
#-------------------------------------------------------------------------------
set samples_in [get_ports {smp_tdata* smp_tvalid smp_tlast smp_tid}]
set_input_delay  {*}$core -max 400 $samples_in
set_input_delay  {*}$core -min 0   $samples_in
set_output_delay {*}$core -max 400 [get_ports smp_tready]
set_output_delay {*}$core -min 0   [get_ports smp_tready]

#-------------------------------------------------------------------------------
# core_clk: feedthrough, west to east
#-------------------------------------------------------------------------------
set_input_delay  {*}$core -max 450 [get_ports ft_in*]
set_input_delay  {*}$core -min 0   [get_ports ft_in*]
set_output_delay {*}$core -max 450 [get_ports ft_out*]
set_output_delay {*}$core -min 0   [get_ports ft_out*]

#-------------------------------------------------------------------------------
# core_clk: detections, north
#-------------------------------------------------------------------------------
set detections_out [get_ports {det_tdata* det_tvalid}]
set_output_delay {*}$core -max 550 $detections_out
set_output_delay {*}$core -min 0   $detections_out
set_input_delay  {*}$core -max 550 [get_ports det_tready]
set_input_delay  {*}$core -min 0   [get_ports det_tready]

#-------------------------------------------------------------------------------
# core_clk and ring_clk: scan chains, south
#-------------------------------------------------------------------------------
# The scan ports are idle between load and unload. They carry the sample
# budget so that the first and last register of every chain stay timed.
# Chain 19 holds the ring domain and chains 0 to 18 the core.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 400  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 400  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[19]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[19]}]

#-------------------------------------------------------------------------------
# ring_clk: register ring, north
#-------------------------------------------------------------------------------
set_input_delay  {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

#-------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
#-------------------------------------------------------------------------------
# The ring node's request reaches the core through a two-register
# synchronizer, and its address, write flag and data are held stable while the
# request is high. Every path is bounded to 1 ns so that the held bus settles
# well before the synchronized request samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge reaches the ring node through a two-register synchronizer,
# and the read data and status are held while it is high. The same 1 ns bound
# applies. The core reset that the ring node also synchronizes is held here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

#-------------------------------------------------------------------------------
# Derates
#-------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the margin.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
