# JTAG port, against tck at its pad
# tdo is launched on the rising edge of tck, so its output delay counts
# from the rising edge that the board samples one cycle later.

set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_input_delay -clock tck -max 16.0 [get_ports {tms tdi}]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
set_output_delay -clock tck -max 16.0 [get_ports tdo]
