# Top constraints for synthesis and placement

# At-speed clocks with every test control left free, so that the functional, BIST and scan paths are
# all timed and repaired together; the sign-off modes hold the controls by case analysis
set core_period 9.434
set axi_period 18.868
set fe_period 19.231
set tck_period 50.0
source constraints/izar_dem/clocks.sdc

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/samples.sdc
source constraints/izar_dem/decoder.sdc
source constraints/izar_dem/axi.sdc
source constraints/izar_dem/test_access.sdc

# Scan ports at half a core period, as the lane's scan ports have, so their wires are timed at speed
set scan_delay [expr {0.5 * $core_period}]
source constraints/izar_dem/scan.sdc

# The scan enable changes only with the clocks stopped, so its tree gets the whole core period
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

source constraints/izar_dem/resets.sdc
source constraints/izar_dem/crossings_fe.sdc
source constraints/izar_dem/crossings_tck.sdc
source constraints/izar_dem/memory.sdc
