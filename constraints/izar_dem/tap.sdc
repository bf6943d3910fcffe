# Top constraints, TAP mode

set core_period 9.434
set axi_period 18.868
set fe_period 19.231
set tck_period 50.0
source constraints/izar_dem/clocks.sdc

# Only scan is held off; test mode and the BIST enable change under the TAP's control
set_case_analysis 0 [get_ports scan_en]

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/samples.sdc
source constraints/izar_dem/decoder.sdc
source constraints/izar_dem/axi.sdc
source constraints/izar_dem/test_access.sdc

source constraints/izar_dem/scan_bounds.sdc

source constraints/izar_dem/resets.sdc
source constraints/izar_dem/crossings_fe.sdc
source constraints/izar_dem/crossings_tck.sdc

# Test mode is set and cleared only while the functional clocks are stopped, and the tester starts
# them no sooner than one TAP period after the Update-DR that changed it, so its wire into the
# functional domains is bounded by one TAP period rather than by one period of the clock it enters.
set_max_delay -ignore_clock_latency $tck_period -from [get_pins {u_tap.test_mode$*/CLK}] -to [get_clocks {clk_core clk_axi clk_fe}]
source constraints/izar_dem/memory.sdc
