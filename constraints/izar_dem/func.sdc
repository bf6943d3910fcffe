# Top constraints, functional mode

set core_period 9.434
set axi_period 18.868
set fe_period 19.231
source constraints/izar_dem/clocks.sdc

# Hold test mode off at its TAP register for normal operation
set_case_analysis 0 [get_pins {u_tap.test_mode*/Q}]
# Hold the BIST enable off at its TAP register
set_case_analysis 0 [get_pins {u_tap.bist_en*/Q}]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/samples.sdc
set scan_delay [expr {0.5 * $core_period}]
source constraints/izar_dem/scan.sdc
source constraints/izar_dem/memory.sdc
source constraints/izar_dem/resets.sdc
source constraints/izar_dem/crossings.sdc
set tap_peers {clk_core clk_axi clk_fe}
source constraints/izar_dem/tap_crossings.sdc
