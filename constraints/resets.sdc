# Reset pads

# The three resets are asserted asynchronously and released through
# synchronizers, or in test mode straight from the pad. Their paths are held
# to one core period, which also keeps the test-mode reset tree short, and
# have no hold check since the pads have no clock.
set reset_ports [get_ports {rst_n link_rst_n trst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports 7.5
set_false_path -hold -from $reset_ports
