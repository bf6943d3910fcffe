# Crossings between the TAP clock and the others

# Bound TAP to core crossings (test mode, BIST enable) to a core period; they pass synchronizers or stay still while read
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $tap_peers] $core_period
# No hold check across these unrelated clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks $tap_peers]

# Bound the BIST status into the TAP to a core period, through a synchronizer or held data
set_max_delay -ignore_clock_latency -from [get_clocks $tap_peers] -to [get_clocks tck] $core_period
# No hold check across these unrelated clocks
set_false_path -hold -from [get_clocks $tap_peers] -to [get_clocks tck]
