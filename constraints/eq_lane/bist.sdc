# Lane constraints, memory BIST mode

set core_period 9.434
source constraints/eq_lane/clock.sdc

# Run the March engines
set_case_analysis 1 [get_ports bist_en]
# Hold test mode off
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/eq_lane/boundary.sdc
source constraints/eq_lane/memory.sdc
