# Spare level fill and final database

source flow/$::env(LEVEL)/settings.tcl
source $spare_backend
source flow/spare_rules.tcl
set level $released_level
open_scenes spares

# Fill the rows again with plain fill cells
filler_placement $fill_cells
global_connect
check_placement

# Routing, antenna and wiring checks on the filled level
detailed_route -check_only -output_drc $build/final_drc.rpt
set file [open $build/final_drc.rpt]
puts "route: [regexp -all -line {^violation type} [read $file]] router violations"
close $file
puts "route: [check_antennas -report_file $build/final_antenna.rpt] antenna violations"
puts "route: [check_wiring] wiring faults"
check_spare_rules final

# Database, DEF and netlist, written before extraction drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing of every mode and corner
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_scenes final
report_area final
