# Sample streams, west edge

set sample_inputs [get_ports {fe0_* fe1_*}]
set_input_delay {*}$fe -max 8.7 $sample_inputs
set_input_delay {*}$fe -min 0.0 $sample_inputs
