# Decoder stream, notch edges

set decoder_inputs [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data* dec_last}]
set_input_delay {*}$core -max 3.8 $decoder_inputs
set_input_delay {*}$core -min 0.0 $decoder_inputs
set_output_delay {*}$core -max 3.8 $decoder_outputs
set_output_delay {*}$core -min 0.0 $decoder_outputs
