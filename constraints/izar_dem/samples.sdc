# Sample streams, west edge

set front [at_mean_arrival clk_fe]
set_input_delay {*}$front -max 8.7 [get_ports fe*]
set_input_delay {*}$front -min 0.0 [get_ports fe*]
