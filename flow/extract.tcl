#===============================================================================
# extract.tcl  Parasitics of the routed layout for the final report
#===============================================================================
# The router's own extraction gives about 15% more capacitance per net than
# the kit's rules give in OpenROAD, which the sign-off timing reads, so the
# final report takes its parasitics from here. The cut resistances are the
# platform's via values (setRC.tcl), in ohms.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2  V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
