# Top constraints, TAP mode

set core_period 9.434
set axi_period 18.868
set fe_period 19.231
set tck_period 50.0
source constraints/izar_dem/clocks.sdc

# Scan and test mode are held off. Test mode is never set while the functional clocks run at
# speed: it is set with them stopped, and the tester then runs them at 25 MHz, as the shift and
# capture modes time. The BIST enable changes under the TAP's control.
source constraints/izar_dem/test_control.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/samples.sdc
source constraints/izar_dem/decoder.sdc
source constraints/izar_dem/axi.sdc
source constraints/izar_dem/test_access.sdc

source constraints/izar_dem/scan_bounds.sdc

source constraints/izar_dem/resets.sdc
source constraints/izar_dem/crossings_fe.sdc
source constraints/izar_dem/crossings_tck.sdc

source constraints/izar_dem/memory.sdc
