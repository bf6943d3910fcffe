# Top macro placement

source flow/common.tcl
open_stage pins

# Lanes and SRAMs at the planned places
source $build/macros.tcl

# Fix them
foreach inst [concat [instances_of $lane_master] [instances_of $bank] [instances_of $burst_buffer]] {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep rows clear of each. The row pieces left in the gaps between lanes and between banks are too
# narrow to meet a TopMetal1 strap, so they are dropped.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

save_stage macros
