# Functional ports in the scan modes

set function_inputs [get_ports {fe0_* fe1_* dec_ready s_axi_*} -filter "direction == input"]
set function_outputs [get_ports {dec_valid dec_data* dec_last s_axi_* irq} -filter "direction == output"]

# The tester drives and samples the functional ports at the scan clock's rate and gives them no
# budget, so their wires are only bounded, to one scan period.
set_max_delay $core_period -from $function_inputs
set_max_delay $core_period -to $function_outputs
