# Crossings between the asynchronous clocks

# clk_core, link_clk and tck are asynchronous to each other, and clk_half is
# divided from clk_core. Every path between them ends in a synchronizer, in
# a FIFO word that the synchronized pointer qualifies, or in a boundary cell
# that captures a static pad. Each is held to the shorter of the two periods,
# with no clock latency and no hold check.
set link_core_bound [expr { min($core_period, 10.0) }]
set core_tck_bound [expr { min($core_period, 40.0) }]

# Link FIFO words and Gray write pointer into the core, and the link pads
# into the boundary cells, which run on clk_core in test mode
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk_core] $link_core_bound
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk_core]

# MBIST status into its synchronizer on tck, and clk_core into its boundary cell
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck] $core_tck_bound
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# The clock pads' observe-only boundary cells read a free-running clock,
# which only means something while the board holds that clock still. The
# pad is therefore held to one tck period into the boundary register and
# the tdo flop, instead of the synchronizer bound above.
set_max_delay -ignore_clock_latency -from [get_ports {clk_core link_clk}] -to [get_clocks tck] 40.0
set_false_path -hold -from [get_ports {clk_core link_clk}] -to [get_clocks tck]

# MBIST start and TAP reset levels into their synchronizers on clk_core
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core] $core_tck_bound
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# Link pads and link_clk into their boundary cells
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks tck] 10.0
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tck]

if { $divided_clocks } {
  # Output words and clk_half into their boundary cells
  set_max_delay -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks tck] 15.0
  set_false_path -hold -from [get_clocks clk_half] -to [get_clocks tck]
}
