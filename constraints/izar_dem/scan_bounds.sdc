# Scan ports outside the scan modes

# The scan ports carry no test data at speed and have no budget here, so their wires are only
# bounded, to one core period. The scan inputs get a zero input delay so that the bound has a start
# at the lanes' first scan inputs, and no hold check, as no data is taken from them at speed.
set_input_delay {*}$core 0.0 [get_ports scan_in*]
set_max_delay $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]
