#===============================================================================
# picture.tcl  Layout picture of a DEF
#===============================================================================
# openroad -exit flow/picture.tcl, with DEF_FILE and IMAGE_FILE set and
# QT_QPA_PLATFORM=offscreen.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Supply wires would hide the cells.
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
