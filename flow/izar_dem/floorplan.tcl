# Top floorplan

source flow/common.tcl

# Read the synthesized netlist with the lanes as abstracts
read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef $corner]
}
foreach view $block_views {
    read_lef [lindex $view 2]
}
read_corner_libraries $corner
read_verilog $build/synth.v
link_design $top
read_sdc $flow_sdc

# L-shaped die and core; rows are made inside the polygon only
source $build/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source flow/tracks.tcl

# Keep placement and every routing layer out of the northeast quarter, which is outside the die.
# The router works on the bounding box, so without these it could route through the decoder's area.
# The routing blockage starts half a micron beyond the notch edges, clear of the decoder pins there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [$block getDieArea]
lassign $die_notch notch_x notch_y
set notch_lx [expr {round($notch_x * $dbu)}]
set notch_ly [expr {round($notch_y * $dbu)}]
odb::dbBlockage_create $block $notch_lx $notch_ly [$box xMax] [$box yMax]
set notch [list [expr {$notch_lx + $dbu / 2}] [expr {$notch_ly + $dbu / 2}] [$box xMax] [$box yMax]]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}
puts "floorplan: [llength [$block getRows]] rows, northeast quarter blocked from $notch_x $notch_y"

save_stage floorplan
