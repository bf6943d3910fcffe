# Placed timing of one mode

source flow/common.tcl
set mode $::env(MODE)
read_corner_libraries $corner
read_db $build/detail_place.odb
read_sdc constraints/$level/$mode.sdc
set_wire_models
estimate_parasitics -placement

# Worst setup paths and slack of this mode, with ideal clocks
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "timing: %s wns %.3f ns, tns %.3f ns" $mode $wns $tns]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/modes_$mode.rpt
check_flow_rules $mode
