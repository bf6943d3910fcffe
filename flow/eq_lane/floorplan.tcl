# Lane floorplan

source flow/common.tcl

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef $corner]
}
read_corner_libraries $corner
read_verilog $build/synth.v
link_design $top
read_sdc $flow_sdc

# Outline from the synthesized area
source $build/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source flow/tracks.tcl
lassign $core_area core_lx core_ly core_ux core_uy

# Place the metric-difference SRAM flush with the north edge, pins facing south
set north [lindex [instances_of $sram_north] 0]
set north_height [expr {[[$north getMaster] getHeight] / 1000.0}]
set north_y [expr {$core_uy - $north_height}]
place_macro -macro_name [$north getName] -location [list $core_lx $north_y] -orientation R0 -exact

# Mirror the survivor SRAM below it, so both face one pin channel
set south [lindex [instances_of $sram_south] 0]
set south_height [expr {[[$south getMaster] getHeight] / 1000.0}]
set south_y [expr {$north_y - $sram_channel - $south_height}]
place_macro -macro_name [$south getName] -location [list $core_lx $south_y] -orientation MX -exact

# Fix the SRAMs and keep rows clear of them
foreach inst [list $north $south] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep Metal1 wires off the SRAMs' edges by the wide-metal space. The router spaces a wire from an
# SRAM's obstruction by the minimum space only, but the SRAM's own Metal1 along its edges is wide.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {round($sram_metal1_space * [$block getDbUnitsPerMicron])}]
foreach inst [list $north $south] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
}

# Ports along the south edge
source $build/pins.tcl

save_stage floorplan
