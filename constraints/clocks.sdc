# Clocks and on-chip variation

# Board clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core link_clk tck}]

# Half-rate and forwarded clocks
if { $divided_clocks } {
  # clk_half is defined on the clock mux behind the divider, because a
  # generated clock on the divider's own output stops the tree builder.
  create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_core/u_half_mux/u_cell/X]

  # out_clk is clk_half forwarded in phase through the output pad, and the
  # output words are timed against it at the pad.
  create_generated_clock -name out_clk -source [get_pins u_core/u_half_mux/u_cell/X] \
    -master_clock clk_half -divide_by 1 [get_ports out_clk]

  set_clock_uncertainty -setup 0.45 [get_clocks {clk_half out_clk}]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_half out_clk}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
