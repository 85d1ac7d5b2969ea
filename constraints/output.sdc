# Output link, against the forwarded out_clk at its pad

set link_outputs [get_ports {out_valid out_data[*] out_err}]
set_output_delay -clock out_clk -min 0.0 $link_outputs
set_output_delay -clock out_clk -max 6.0 $link_outputs
