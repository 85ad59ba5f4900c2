# ASAP7 views and cell choices shared by synthesis and layout

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# The first library read sets the units. Synthesis and repair mix the three flavours.
set kit_flavours {LVT RVT SLVT}
set kit_macros {fakeram_256x128 fakeregfile_128x64}

# Tiny cells crowd the pins, DFFHQx4 has no scan twin, and scan and latch cells enter only by script.
# DFFASRHQNx1 stays usable: the TAP and the reset synchronizers need its asynchronous clear.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

proc kit_liberty {corner} {
    global kit_dir kit_flavours kit_macros
    set libs {}
    foreach flavour $kit_flavours {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # The macros have one typical view, which serves every corner. It comes last, as its units are ns.
    foreach macro $kit_macros {
        lappend libs $kit_dir/lib/NLDM/$macro.lib
    }
    return $libs
}

proc kit_lefs {} {
    global kit_dir kit_macros
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag {L R SL} {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        lappend lefs $kit_dir/lef/$macro.lef
    }
    return $lefs
}
