# Top constraints, TAP mode

set core_period 9.434
set axi_period 18.868
set fe_period 19.231
source constraints/izar_dem/clocks.sdc

# Hold scan off while the TAP changes test_mode and bist_en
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
