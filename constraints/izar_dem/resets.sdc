# Asynchronous resets

set reset_ports [get_ports {rst_core_n rst_axi_n rst_fe_n trst_n}]

# Resets arrive at any time and are released through synchronizers in their own domains, or by the
# tester with the clocks stopped in test mode, so only their wire is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# The lanes take the synchronized core reset as an asynchronous input and release it through a
# synchronizer of their own (the design review's case R-7), so the wire from the top's synchronizer
# to each lane is a crossing, bounded like the reset ports to one core period. Its hold check stays.
set_max_delay -ignore_clock_latency $core_period -from [get_pins {u_rst_core.stage2$*/CLK}] -to [get_pins {u_lane*/rst_core_n}]
