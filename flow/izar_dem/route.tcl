# Top detailed route

source flow/izar_dem/backend.tcl
open_scenes global_route

# Route on the guides, curing antennas on the way, then open the rings of wire that it leaves
detailed_route -or_seed $route_seed -output_drc $build/route_drc.rpt -verbose 1
puts "route: [finish_route] markers or rings of wire left"
puts "route: [check_antennas -report_file $build/route_antenna.rpt] antenna violations"
puts "route: [check_wiring] wiring faults"

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes route
report_area route
check_backend_rules route

save_stage route
