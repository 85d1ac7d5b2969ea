# Tester timing in the scan modes

# In test mode every register runs on clk_core, so the signal pads are timed
# against it. The tester drives inputs 4 to 12 ns after the clock edge and
# strobes outputs 12 ns before the next one.
set tester_inputs [get_ports {link_valid link_data[*] tms tdi}]
set_input_delay -clock clk_core -min 4.0 $tester_inputs
set_input_delay -clock clk_core -max 12.0 $tester_inputs

set tester_outputs [get_ports {out_valid out_data[*] out_err tdo}]
set_output_delay -clock clk_core -min 0.0 $tester_outputs
set_output_delay -clock clk_core -max 12.0 $tester_outputs

# out_clk carries clk_core itself in test mode, so its falling edge leaves
# the pad up to 8.4 ns after clk_core falls (slow corner). The tester
# strobes it 8 ns before the next edge, while it is low at every corner.
set_output_delay -clock clk_core -min 0.0 [get_ports out_clk]
set_output_delay -clock clk_core -max 8.0 [get_ports out_clk]
