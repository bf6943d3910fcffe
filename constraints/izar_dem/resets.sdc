# Asynchronous resets

# Bound the raw core reset to a core period; it is asserted at any time and released through its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# No hold check on the raw core reset, which no clock edge launches
set_false_path -hold -from [get_ports rst_core_n]

# Bound the raw AXI reset to an AXI period, released through its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_axi_n] $axi_period
# No hold check on the raw AXI reset, which no clock edge launches
set_false_path -hold -from [get_ports rst_axi_n]

# Bound the raw front-end reset to a front-end period, released through its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_fe_n] $fe_period
# No hold check on the raw front-end reset, which no clock edge launches
set_false_path -hold -from [get_ports rst_fe_n]

# Bound the TAP reset to a TAP period; it clears the TAP alone and is released between TCK edges
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 50.0
# No hold check on the TAP reset, which no clock edge launches
set_false_path -hold -from [get_ports trst_n]
