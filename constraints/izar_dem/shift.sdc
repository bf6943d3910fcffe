# Top constraints, scan shift mode

# The tester drives one 25 MHz clock into the three functional clock ports, so they are timed together
set core_period 40.0
set axi_period 40.0
set fe_period 40.0
set tck_period 50.0
source constraints/izar_dem/clocks.sdc
source constraints/izar_dem/test_control.sdc

# Shift through the chains in test mode
set_case_analysis 1 $test_mode_pin
set_case_analysis 1 [get_ports scan_en]

source constraints/izar_dem/boundary.sdc
source constraints/izar_dem/test_access.sdc

# Scan and functional ports at the tester's budget
set scan_delay 18.0
source constraints/izar_dem/scan.sdc
source constraints/izar_dem/scan_functional.sdc

source constraints/izar_dem/resets.sdc
source constraints/izar_dem/crossings_tck.sdc
source constraints/izar_dem/memory.sdc
