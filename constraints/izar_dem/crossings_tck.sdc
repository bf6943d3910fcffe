# Crossings of the asynchronous TAP clock

# The BIST enable is synchronized in the core; bound its wire to one core period. Test mode, the
# TAP's other output into the functional domains, is held by case analysis in every mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# The BIST done flag is synchronized in the TAP, and the result beside it is held until the next
# start; bound the wire to one TAP period.
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
