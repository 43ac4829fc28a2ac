# ==============================================================================
# crossings.sdc : clock domain crossings and asynchronous resets
# ==============================================================================

# ------------------------------------------------------------------------------
# hclk and core_clk
# ------------------------------------------------------------------------------

# Held configuration words, counter snapshots and the BIST handshake cross
# behind two-flop synchronizers. Each bit is bounded to one core_clk period,
# so a held word has settled before its synchronized request is seen two
# receiving cycles later.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same bound holds from core_clk to hclk, because the counter words and
# BIST results are sampled after the same four-phase handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only two-flop
# synchronizers. One core_clk period bounds the wire to every first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
