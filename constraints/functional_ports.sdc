# ==============================================================================
# functional_ports.sdc : port drivers, loads and budgets in func and bist
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set bus_side  [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# Core request and response
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {core_req_valid core_req_data[*] core_rsp_ready}]
set core_outputs [get_ports {core_req_ready core_rsp_valid core_rsp_data[*]}]

set_input_delay  {*}$core_side -max 650 $core_inputs
set_input_delay  {*}$core_side -min 0   $core_inputs
set_output_delay {*}$core_side -max 650 $core_outputs
set_output_delay {*}$core_side -min 0   $core_outputs

# ------------------------------------------------------------------------------
# L2 request and fill
# ------------------------------------------------------------------------------

set l2_inputs  [get_ports {l2_req_credit l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_fill_credit}]

set_input_delay  {*}$core_side -max 450 $l2_inputs
set_input_delay  {*}$core_side -min 0   $l2_inputs
set_output_delay {*}$core_side -max 450 $l2_outputs
set_output_delay {*}$core_side -min 0   $l2_outputs

# ------------------------------------------------------------------------------
# Invalidation
# ------------------------------------------------------------------------------

set invalidation_inputs  [get_ports {inv_valid inv_data[*]}]
set invalidation_outputs [get_ports {inv_ack}]

set_input_delay  {*}$core_side -max 400 $invalidation_inputs
set_input_delay  {*}$core_side -min 0   $invalidation_inputs
set_output_delay {*}$core_side -max 400 $invalidation_outputs
set_output_delay {*}$core_side -min 0   $invalidation_outputs

# ------------------------------------------------------------------------------
# AHB-Lite
# ------------------------------------------------------------------------------

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$bus_side -max 1000 $bus_inputs
set_input_delay  {*}$bus_side -min 0    $bus_inputs
set_output_delay {*}$bus_side -max 1000 $bus_outputs
set_output_delay {*}$bus_side -min 0    $bus_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Every chain starts and ends on a core_clk flop. Outside the test modes the
# scan ports carry nothing, and half a core period keeps them timed.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_side -max 500 $scan_inputs
set_input_delay  {*}$core_side -min 0   $scan_inputs
set_output_delay {*}$core_side -max 500 $scan_outputs
set_output_delay {*}$core_side -min 0   $scan_outputs
