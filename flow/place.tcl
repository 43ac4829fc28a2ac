# ==============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ==============================================================================

source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/flow.sdc
layer_settings
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set density 0.60

global_placement -skip_io -density $density

# ------------------------------------------------------------------------------
# Port buffers, pins and timing-driven placement
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports leaves out an input under case analysis
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net test_mode \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

source flow/pin_place.tcl
global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched on the timing-driven placement. Until then the scan
# outputs keep the tie cells of the RTL, so that they have buffers and pins.
file mkdir $build/reports
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $build/reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $timing_report
report_wns > $build/reports/3_place_slack.txt
report_tns >> $build/reports/3_place_slack.txt
report_worst_slack -max >> $build/reports/3_place_slack.txt
report_design_area >> $build/reports/3_place_slack.txt
check_setup -verbose > $build/reports/3_place_check_setup.txt
puts [exec cat $build/reports/3_place_slack.txt]

write_db $build/3_place.odb
