# Top boundary

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set tap [at_mean_arrival tck]

# Decoder stream, notch edges
set_input_delay {*}$core -max 3.8 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 3.8 [get_ports {dec_valid dec_data* dec_last}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_valid dec_data* dec_last}]

# AXI4-Lite and interrupt, south edge
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi -max 9.4 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.4 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# TAP, south edge, in every mode
set_input_delay {*}$tap -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 25.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tdo tdo_en}]
