# Tester timing in the scan modes

# In test mode every register runs on clk_core, so the signal pads are timed
# against it. The tester drives inputs 4 to 12 ns after the clock edge and
# strobes outputs 12 ns before the next one.
set tester_inputs [get_ports {link_valid link_data[*] tms tdi}]
set_input_delay -clock clk_core -min 4.0 $tester_inputs
set_input_delay -clock clk_core -max 12.0 $tester_inputs

set tester_outputs [get_ports {out_clk out_valid out_data[*] out_err tdo}]
set_output_delay -clock clk_core -min 0.0 $tester_outputs
set_output_delay -clock clk_core -max 12.0 $tester_outputs
