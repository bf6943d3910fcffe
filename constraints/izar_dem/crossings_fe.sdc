# Crossings of the asynchronous front-end clock

# Slot levels, drop requests and their held burst numbers and lengths enter the core through two-flop
# synchronizers; bound the wire to one core period so the held data settles before the level is seen.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Busy and acknowledge levels, the idle flag and the BIST state enter the front end through
# synchronizers; bound the wire to one front-end period.
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# The carrier enable is synchronized. The burst length is read at a burst's first sample without a
# synchronizer, which is safe only while software changes it with the carrier disabled; bound the
# wire to one front-end period.
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks clk_axi] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_fe]
