# Functional ports in the scan modes

# The tester drives and strobes every functional port against the scan clock, as it does the scan
# ports: inputs change up to $scan_delay after the clock edge at the registers and no sooner than the
# edge itself, and outputs are strobed $scan_delay before the next edge (doc/interface.rst, Test
# timing). Each port is timed on the clock of the registers behind it, which in these modes all
# come from the tester's one 25 MHz clock.
set scan_sample_inputs [get_ports {fe0_* fe1_*}]
set scan_axi_inputs [get_ports s_axi_* -filter "direction == input"]
set scan_axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set scan_decoder_inputs [get_ports dec_ready]
set scan_decoder_outputs [get_ports {dec_valid dec_data* dec_last}]

set_input_delay {*}$fe -max $scan_delay $scan_sample_inputs
set_input_delay {*}$fe -min 0.0 $scan_sample_inputs
set_input_delay {*}$axi -max $scan_delay $scan_axi_inputs
set_input_delay {*}$axi -min 0.0 $scan_axi_inputs
set_output_delay {*}$axi -max $scan_delay $scan_axi_outputs
set_output_delay {*}$axi -min 0.0 $scan_axi_outputs
set_input_delay {*}$core -max $scan_delay $scan_decoder_inputs
set_input_delay {*}$core -min 0.0 $scan_decoder_inputs
set_output_delay {*}$core -max $scan_delay $scan_decoder_outputs
set_output_delay {*}$core -min 0.0 $scan_decoder_outputs
