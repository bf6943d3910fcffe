# Asynchronous resets

set reset_ports [get_ports {rst_core_n rst_axi_n rst_fe_n trst_n}]

# Resets arrive at any time and are released through synchronizers in their own domains, or by the
# tester with the clocks stopped in test mode, so only their wire is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports
