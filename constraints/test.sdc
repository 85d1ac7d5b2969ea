# Scan enable, where a mode leaves it free

# scan_en has no budget of its own. We time it like the link,
# 1.0 to 3.0 ns after clk_core at its pad, so that its tree stays short.
set_input_delay -clock clk_core -min 1.0 [get_ports scan_en]
set_input_delay -clock clk_core -max 3.0 [get_ports scan_en]
