# Lane constraints, scan shift mode

set core_period 40.0
source constraints/eq_lane/clock.sdc

# Hold test mode on
set_case_analysis 1 [get_ports test_mode]
# Shift through the chains
set_case_analysis 1 [get_ports scan_en]

source constraints/eq_lane/boundary.sdc
source constraints/eq_lane/memory.sdc

# BIST enable from a core register of the top
set_input_delay {*}$core -max $link_delay [get_ports bist_en]
set_input_delay {*}$core -min 0.0 [get_ports bist_en]
