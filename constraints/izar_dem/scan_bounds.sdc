# Scan ports outside the scan modes

# The scan ports carry no test data at speed and have no budget here, so their wires are only
# bounded, to one core period.
set_max_delay $core_period -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]
