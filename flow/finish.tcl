# ==============================================================================
# finish.tcl : extraction, final reports and hand-off views
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# ------------------------------------------------------------------------------
# Liberty at the slow, fast and typical corners
# ------------------------------------------------------------------------------

# The typical corner serves only the clock slew report
source flow/liberty.tcl
read_corner_libraries {slow SS fast FF typical TT}

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

read_db $build/5_6_final_eco.odb
global_connect

# ------------------------------------------------------------------------------
# Database, layout and netlist
# ------------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical_only} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/6_final.spef
}

# Final figures in the functional mode, as sign-off reads it. The SDC is
# read after the parasitics, since its port budgets follow the tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
# Timing at the slow and fast corners
# ------------------------------------------------------------------------------

proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [format "%-7s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

file mkdir $build/reports
set summary $build/reports/6_final_summary.txt
set report [open $summary w]
foreach corner {slow fast} { puts $report [corner_slack $corner] }
close $report

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $build/reports/6_final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $build/reports/6_final_hold_$corner.txt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
        > $build/reports/6_final_electrical_$corner.txt
    report_clock_skew -setup -scenes $corner >> $summary
    report_clock_skew -hold -scenes $corner >> $summary
    report_clock_latency -scenes $corner -clocks {core_clk hclk} >> $summary
}

# ------------------------------------------------------------------------------
# Clock pin slew at the typical corner
# ------------------------------------------------------------------------------

# A limit of 60 ps on every clock path, set here for the report only
set_max_transition -clock_path 60 [all_clocks]
report_check_types -scenes typical -max_slew -violators > $build/reports/6_final_clock_slew_typical.txt

report_design_area >> $summary
sta::redirect_file_append_begin $summary
report_cell_usage
sta::redirect_file_end
puts [exec cat $summary]
