# Scan ports outside the scan modes

# The scan ports carry no test data at speed and have no budget here, so their wires are only
# bounded, to one core period. The scan inputs get a zero input delay so that the bound has a start
# at the lanes' first scan inputs, and no hold check, as no data is taken from them at speed.
set_input_delay {*}$core 0.0 [get_ports scan_in*]
set_max_delay $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]

# The lockup latches between clock trees pass data only in shift, and their outputs reach only
# scan inputs, which scan_en deselects here. Their clocks are unrelated outside shift, so their
# paths are only bounded, to one core period, and have no hold check. The stitch adds these
# latches, so a netlist from before the stitch has none and gets neither exception.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
