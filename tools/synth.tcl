#===============================================================================
# synth.tcl  gatesyn synthesis of fluke_corr at the slow corner
#===============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE..

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

#-------------------------------------------------------------------------------
# Libraries
#-------------------------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF). The
# SRAM views are in ns and typical only, and come last.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty -dont_use $dont_use {*}$libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

#-------------------------------------------------------------------------------
# Design
#-------------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that the scan swap, the
# slice placement and the equivalence check find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top fluke_corr {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage       > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate         > $out_dir/estimate.txt
write_netlist $out_dir/fluke_corr.v
