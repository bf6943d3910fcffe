# Top timing repair behind the clock tree

source flow/izar_dem/backend.tcl
open_scenes cts
estimate_parasitics -placement
report_scenes repair_start

# Limits first, then setup in the at-speed modes and hold in every mode and corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
restore_scan_taps

# Legalize the new cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_scenes repair
report_area repair
check_backend_rules repair

save_stage repair
