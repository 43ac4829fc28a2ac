# ==============================================================================
# liberty.tcl : cell and macro Liberty of named corners, for the sessions that
# need corners other than corners.tcl's slow and fast
# ==============================================================================

# Sourced by final_hold_list.tcl and finish.tcl. Each pair names a corner
# and its process corner (SS, TT or FF); the corners are defined here.
# corners.tcl reads the same files for slow and fast in its own loop: it
# is an input of every stage, and a change to it would build them all again.
proc read_corner_libraries {pairs} {
    global platform
    set macros {fakeram_32x46 fakeram7_64x28 fakeram7_64x256 fakeram_256x64}
    source $platform/liberty_suppressions.tcl
    define_corners {*}[dict keys $pairs]
    foreach {corner process} $pairs {
        foreach flavour {LVT RVT SLVT} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
        }
        # The fakeram views have one typical corner, derated in the SDC
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}
