# Link input, against link_clk at its pad

set link_inputs [get_ports {link_valid link_data[*]}]
set_input_delay -clock link_clk -min 1.0 $link_inputs
set_input_delay -clock link_clk -max 4.5 $link_inputs
