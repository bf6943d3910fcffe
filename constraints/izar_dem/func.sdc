# Top constraints, functional mode

set core_period 9.434
set axi_period 18.868
set fe_period 19.231
set tck_period 50.0
source constraints/izar_dem/clocks.sdc
source constraints/izar_dem/test_control.sdc

# Hold scan, test mode and BIST off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin
set_case_analysis 0 $bist_en_pin

# Hold the synchronized BIST state off too, so the engines' paths into the macros are left to BIST mode
set_case_analysis 0 $bist_run_pin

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
