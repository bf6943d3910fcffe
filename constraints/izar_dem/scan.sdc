# Scan ports, south edge

# Chains start in the lanes and end at core registers, so both ends are timed on the core clock
set_input_delay {*}$core -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
