# Top clocks

# Clocks at the mode's periods; the AXI clock rises with every second core edge
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
create_clock -name tck -period $tck_period [get_ports tck]

# Setup uncertainty of 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $axi_period) / 1000}] [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {ceil(30.0 * $fe_period) / 1000}] [get_clocks clk_fe]
set_clock_uncertainty -setup [expr {ceil(30.0 * $tck_period) / 1000}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_fe tck}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
