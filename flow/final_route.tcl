# ==============================================================================
# final_route.tcl : detailed routing, fill and extraction of one round of
# the final ECO
# ==============================================================================

# Reads the database that final_eco.tcl wrote before routing (its global
# router's guides kept, the wires of the changed nets taken out), routes
# the nets without wires, fills, and writes the round's database, its
# parasitics and the last lines of its report. A stop at a pin without an
# access point is handled as route_access.tcl describes. With
# FINAL_ROUTE_FULL=1 every signal and clock wire is taken out and the
# router routes the whole design again (make's last resort). After a first
# stop, each later attempt also takes out the wires that end on a pin away
# from its access point (split_wires.tcl), as the ECO stage's route does
# from its first attempt; a round changes too few nets to pay for that
# when the router does not stop.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set full_route [expr {[info exists ::env(FINAL_ROUTE_FULL)] && $::env(FINAL_ROUTE_FULL) eq "1"}]
set round [expr {[info exists ::env(FINAL_ROUND)] ? $::env(FINAL_ROUND) : 1}]
if {$round ni {1 2}} {
    error "final_route: FINAL_ROUND must be 1 or 2"
}
set stem [expr {$round == 1 ? "5_5" : "5_6"}]
set summary $build/reports/${stem}_final_eco.txt
set access_file $build/reports/${stem}_final_access.txt

source flow/corners.tcl
source flow/final_report.tcl
source flow/supply_blockage.tcl
source flow/route_access.tcl
source flow/split_wires.tcl
read_db $build/${stem}_final_preroute.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set split_line "split wires: not checked before a first stop"
if {!$full_route && [file exists $access_file] && [file size $access_file] > 0} {
    set split_line [drop_split_pin_wires $block]
}
puts $split_line
set route_line [drop_wires_for_route $block $access_file $full_route]
puts $route_line

add_supply_blockage
route_with_access_list $build/reports/${stem}_final_eco_drc.rpt $build/reports/${stem}_final_route.log \
    $access_file $full_route
remove_supply_blockage

require_routed_nets $block

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

place_fill

write_db $build/${stem}_final_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stem}_final_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/${stem}_final_eco.spef
}
set report [open $summary a]
puts $report "\nafter routing (func, extracted)"
foreach corner {slow fast} { puts $report [final_slack $corner] }
sta::redirect_string_begin
report_check_types -scenes {slow fast} -max_slew -max_capacitance -violators
puts $report [sta::redirect_string_end]
puts $report "detailed route: [llength [lsearch -all [split [exec cat $build/reports/${stem}_final_eco_drc.rpt] \n] "violation type*"]] markers"
puts $report $split_line
puts $report $route_line
close $report
puts [exec cat $summary]
