# Top clocks

# Core clock and its synchronous half on their own ports, rising edges aligned
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]

# Front-end clock and TAP clock
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
create_clock -name tck -period 50.0 [get_ports tck]

# Setup uncertainty 3% of each period, hold 50 ps
foreach clock {clk_core clk_axi clk_fe tck} {
    set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks $clock] period]}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
