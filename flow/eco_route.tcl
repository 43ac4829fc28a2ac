# ==============================================================================
# eco_route.tcl : detailed routing, fill and extraction after the ECO repair
# ==============================================================================

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set full_route [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) eq "1"}]
set summary $build/reports/5_3_eco.txt
set access_file $build/reports/5_3_eco_access.txt

source flow/corners.tcl
source flow/supply_blockage.tcl
source flow/route_access.tcl
source flow/split_wires.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# eco.tcl kept the global router's guides and took out the wires of the
# changed nets. Every other wire stays, so the router repairs around the
# clean wires of the detailed route instead of routing 60,000 nets again,
# except the wires that end on a pin away from its access point
# (split_wires.tcl), which would stop it.
read_db $build/5_3_eco_preroute.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set split_line [expr {$full_route ? "split wires: not checked for a full route" : [drop_split_pin_wires $block]}]
puts $split_line
set route_line [drop_wires_for_route $block $access_file $full_route]
puts $route_line

add_supply_blockage
route_with_access_list $build/reports/5_3_eco_drc.rpt $build/reports/5_3_eco_route.log \
    $access_file $full_route
remove_supply_blockage
require_routed_nets $block

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

place_fill

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc constraints/flow.sdc
set_case_analysis 0 [get_ports scan_enable]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}

set report [open $summary a]
puts $report "after repair and routing"
foreach corner {slow fast} { puts $report [corner_slack $corner] }
sta::redirect_string_begin
report_check_types -scenes slow -max_slew -max_capacitance -violators
puts $report [sta::redirect_string_end]
puts $report "detailed route: [llength [lsearch -all [split [exec cat $build/reports/5_3_eco_drc.rpt] \n] "violation type*"]] markers"
puts $report $split_line
puts $report $route_line
close $report
report_design_area >> $summary
puts [exec cat $summary]
