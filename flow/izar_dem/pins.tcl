# Top pins

source flow/common.tcl
open_stage floorplan

# Ports on their edges by interface
source $build/pins.tcl
puts "pins: [llength [[ord::get_db_block] getBTerms]] ports placed"

save_stage pins
