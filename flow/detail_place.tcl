# Detailed placement

source flow/common.tcl
open_stage stitch

# Repair slew, load and fan-out, the scan nets included
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
repair_design
global_connect

# Legalize and check
detailed_placement
improve_placement
detailed_placement
check_placement
report_stage_timing detail_place
check_flow_rules detail_place
report_design_area

# Placed database, DEF and netlist
save_stage detail_place
write_def $build/placed.def
write_verilog $build/placed.v
