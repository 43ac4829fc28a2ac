# ==============================================================================
# bist.sdc : memory BIST mode constraints
# ==============================================================================

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# BIST mode: the controller runs on core_clk through the functional muxes
set_case_analysis 0 [get_ports test_mode]
# BIST mode: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

# The timer does not stop a clock at an AND-OR mux input whose select is held
# by case analysis. Each clock mux passes clock_0 on B1 and clock_1 on A1, so
# the deselected test clock input is cut here.
set_disable_timing -from A1 -to Y [get_cells {u_clock_reset.u_core_mux_*.u_mux u_clock_reset.u_bus_mux_*.u_mux}]

source constraints/functional_ports.sdc
source constraints/crossings.sdc
