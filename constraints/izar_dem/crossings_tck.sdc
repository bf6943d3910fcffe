# Crossings of the asynchronous TAP clock

# The BIST enable is synchronized in the core, and test mode changes only with the functional clocks
# stopped; bound each wire to one period of the clock it enters.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $axi_period -from [get_clocks tck] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_axi]
set_max_delay -ignore_clock_latency $fe_period -from [get_clocks tck] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_fe]

# The BIST done flag is synchronized in the TAP, and the result beside it is held until the next
# start; bound the wire to one TAP period.
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
