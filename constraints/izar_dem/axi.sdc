# AXI4-Lite slave and interrupt, south edge

set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi -max 9.4 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.4 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
