# Top global route

source flow/izar_dem/backend.tcl
open_scenes repair

# Diodes at the lanes' pins, which the lanes' abstract leaves unprotected, placed before routing
protect_lane_pins
detailed_placement
check_placement

# Room kept on each layer for pin access and the detailed router
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route_start

# Repair on the routes' wires
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
restore_scan_taps

# Diodes where a net breaks the antenna rules, then legalize and route the changes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental
puts "route: [check_antennas] antenna violations on the global routes"

# Repair once more on the final routes. The incremental route above can route every net anew,
# and the buffers of the first repair then drive wires that it never saw.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
restore_scan_taps
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental
puts "route: [check_antennas] antenna violations on the global routes after the second repair"

estimate_parasitics -global_routing
report_scenes global_route
report_area global_route
check_backend_rules global_route

save_stage global_route
