# Top constraints, scan shift mode

# One 25 MHz tester clock on each functional clock port, timed together
set core_period 40.0
set axi_period 40.0
set fe_period 40.0
source constraints/izar_dem/clocks.sdc

# Hold test mode on at its TAP register
set_case_analysis 1 [get_pins {u_tap.test_mode*/Q}]
# Shift through the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/samples.sdc
set scan_delay 18.0
source constraints/izar_dem/scan.sdc
source constraints/izar_dem/memory.sdc
source constraints/izar_dem/resets.sdc
set tap_peers {clk_core clk_axi clk_fe}
source constraints/izar_dem/tap_crossings.sdc
