# ==============================================================================
# setup.tcl : libraries, views and layer settings of every stage
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set macros   {fakeram_32x46 fakeram7_64x28 fakeram7_64x256 fakeram_256x64}

# ------------------------------------------------------------------------------
# Liberty at the slow corner
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_views {} {
    global platform macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# ------------------------------------------------------------------------------
# Cells kept out of repair
# ------------------------------------------------------------------------------

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Routing layers and parasitics
# ------------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

proc layer_settings {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
