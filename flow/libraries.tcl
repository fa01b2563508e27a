# VROB libraries for checks outside the flow

# Read the technology, the cells and the macros; Liberty at the slow corner, or at each corner named
proc vrob_read_libraries {{corners slow}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set macros {fakeregfile_64x64 fakeregfile_128x64}
    set flavours {L SL}

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        set files {}
        foreach flavour $flavours {
            lappend files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}VT_${tag}_nldm_2*.lib.gz]]
            lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
        }
        foreach macro $macros {
            lappend files $platform/lib/NLDM/$macro.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}
