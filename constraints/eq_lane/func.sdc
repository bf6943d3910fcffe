# Lane constraints, functional mode

set core_period 9.434
source constraints/eq_lane/clock.sdc

# Hold test mode off for normal operation
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Hold the March engines off
set_case_analysis 0 [get_ports bist_en]

source constraints/eq_lane/boundary.sdc
source constraints/eq_lane/memory.sdc
