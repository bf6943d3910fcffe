# Crossings between the front-end clock and the core clocks

# Bound front-end to core and AXI crossings to a core period; they pass synchronizers or data held stable behind them
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_axi}] $core_period
# No hold check across these unrelated clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_axi}]

# Bound core and AXI to front-end crossings to a core period, through synchronizers or held data alike
set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_fe] $core_period
# No hold check across these unrelated clocks
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_fe]
