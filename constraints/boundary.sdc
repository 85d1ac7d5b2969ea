# Signal pads under EXTEST, against tck at its pad

# The board test controller drives and samples the pads with the 16 ns of
# the TAP pads. The boundary cells capture on the rising edge of tck, and
# their update stage drives the output pads from the same edge. The reset
# pads are bounded as asynchronous inputs. scan_en keeps its clk_core budget,
# and its boundary cell is bounded as a crossing from clk_core.
# Under EXTEST the link pads are driven by other devices' update stages,
# which change on the falling edge of tck.
set observed_link [get_ports {link_valid link_data[*]}]
set_input_delay -clock tck -clock_fall -min 0.0 -add_delay $observed_link
set_input_delay -clock tck -clock_fall -max 16.0 -add_delay $observed_link

set driven_outputs [get_ports {out_clk out_valid out_data[*] out_err}]
set_output_delay -clock tck -min 0.0 $driven_outputs
set_output_delay -clock tck -max 16.0 $driven_outputs

# The update stage loads on the falling edge of tck in Update-DR. A value
# that it drives is captured by another device on the board in Capture-DR,
# which every TAP reaches two rising edges later at the soonest (Update-DR
# to Select-DR-Scan to Capture-DR) and leaves with the capturing edge, the
# third. The setup check moves to the second rising edge after the launch,
# a period short of that, and the hold check stays where it was.
set boundary_updates [get_cells {u_core/u_jtag_tap/boundary_update[*]*}]
set_multicycle_path -setup 2 -from $boundary_updates -to $driven_outputs
set_multicycle_path -hold 1 -from $boundary_updates -to $driven_outputs

# A link pad that the controller drives from tck reaches the link capture
# registers asynchronously. Such a path is held to the board's 16 ns plus
# the link period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks link_clk] 26.0
set_false_path -hold -from [get_clocks tck] -to [get_clocks link_clk]

# Once the chains are stitched (their lockup latches show it), the same
# pads reach the scan inputs of the chain heads on clk_core, which only test
# mode selects. They are held to the board's 16 ns plus the core period, with
# no hold check, instead of the synchronizer bound from tck.
if { [llength [get_cells -quiet scan_lockup_*]] > 0 } {
  set_max_delay -ignore_clock_latency -from $observed_link -to [get_clocks clk_core] [expr { 16.0 + $core_period }]
  set_false_path -hold -from $observed_link -to [get_clocks clk_core]
}
