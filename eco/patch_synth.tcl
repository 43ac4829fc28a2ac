# ==============================================================================
# patch_synth.tcl : maps the ECO patch logic to kit cells
# ==============================================================================

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(ECO_PATCH_DIR)

# The libraries, flavours and barred cells of the 1.0 synthesis
set libs {}
foreach flavour {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
set abc_args {}
foreach lib $libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend abc_args -dont_use $pattern
}

read_verilog eco/patch_logic.v
synth -top eco_patch -flatten
abc {*}$abc_args -D 1000
hilomap -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
stat
write_json $out_dir/patch.json
write_verilog -noattr $out_dir/patch.v
