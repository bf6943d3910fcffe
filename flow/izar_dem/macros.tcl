# Top macro placement

source flow/common.tcl
open_stage pins

# Lanes and SRAMs at the planned places
source $build/macros.tcl

# Fix them and keep rows clear of each
foreach inst [concat [instances_of $lane_master] [instances_of $bank] [instances_of $burst_buffer]] {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage macros
