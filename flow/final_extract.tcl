# ==============================================================================
# final_extract.tcl : parasitics of the routed design ahead of the final ECO
# ==============================================================================

# As extract.tcl, on the database that the flavour pass wrote: the final
# ECO's sessions read these parasitics, each in a session of its own, since
# extraction in a session that then routes rewrites routed wires.
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

read_db $build/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
