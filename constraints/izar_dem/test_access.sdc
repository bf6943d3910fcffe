# TAP ports, south edge, in every mode

set_input_delay {*}$jtag -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 25.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$jtag -min 0.0 [get_ports {tdo tdo_en}]
