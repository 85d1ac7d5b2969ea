# Reset pads

# rst_n and trst_n are asserted asynchronously and released through
# synchronizers, or in test mode straight from the pad. Their paths are held
# to one core period, which also keeps the test-mode reset tree short.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n trst_n}] 7.5

# link_rst_n resets no flop. A two-flop synchronizer samples it on link_clk
# and another on clk_core, and its boundary cell captures it. The pad is
# asynchronous, so its input delay against clk_core only gives these paths a
# launch, and the bound of one core period replaces their setup check. Both
# sides then see it change within about a cycle of each other.
set_input_delay -clock clk_core 0.0 [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] 7.5

# The pads have no clock, so no hold check applies to them
set_false_path -hold -from [get_ports {rst_n link_rst_n trst_n}]
