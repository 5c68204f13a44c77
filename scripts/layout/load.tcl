#===============================================================================
# load.tcl  Routed layout with one corner loaded
#===============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

#-------------------------------------------------------------------------------
# Physical views
#-------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

#-------------------------------------------------------------------------------
# Timing views of one corner
#-------------------------------------------------------------------------------
# Only the corner named in LAYOUT_CORNER (SS, FF or TT) is read, so that no
# figure mixes corners.
if {[info exists ::env(LAYOUT_CORNER)]} {
    set corner $::env(LAYOUT_CORNER)
    foreach vt {LVT RVT SLVT} {
        foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                             INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                             OA_${vt}_${corner}_nldm_211120.lib.gz \
                             SEQ_${vt}_${corner}_nldm_220123.lib \
                             SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
        }
    }

    # The SRAMs have a typical view only, which stands in at every corner.
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

#-------------------------------------------------------------------------------
# Layout, constraints and parasitics
#-------------------------------------------------------------------------------
read_def $::env(LAYOUT_DEF)

# The constraints see a built tree and so propagate every clock. The SPEF is
# read after them, because a load set later would be timed without it.
# A placed design has no tree yet: LAYOUT_IDEAL_CLOCKS keeps its clocks ideal,
# and LAYOUT_ESTIMATE times its wires by the kit's per-layer estimate.
if {[info exists ::env(LAYOUT_SDC)]} {
    set ::clock_tree_built [expr {![info exists ::env(LAYOUT_IDEAL_CLOCKS)]}]
    read_sdc $::env(LAYOUT_SDC)
}
if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
} elseif {[info exists ::env(LAYOUT_ESTIMATE)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
