# ==============================================================================
# clocks.sdc : clocks, uncertainty and derates of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk     -period 2000 [get_ports hclk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# ------------------------------------------------------------------------------
# Shift group clocks
# ------------------------------------------------------------------------------

foreach group {0 1 2 3} {
    set gate_output [get_pins u_clock_reset.u_group_gate_${group}.u_icg/GCLK]
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
    # Group gate output: one test_clk pulse in four, 2.5 ns after the previous group
    create_generated_clock -name group_clk${group} -source [get_ports test_clk] \
        -master_clock test_clk -edges $edges $gate_output
}

# test_clk itself stops at the group gates, where the group clocks take over,
# so that only the divider registers are clocked by it.
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] \
    [get_pins u_clock_reset.u_group_gate_*.u_icg/GCLK]

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks hclk]
set_clock_uncertainty -setup 75  [get_clocks test_clk]
set_clock_uncertainty -setup 300 [get_clocks group_clk*]
set_clock_uncertainty -hold  10  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views have a typical corner only, so their arcs carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
