# Abstract of a level

source flow/common.tcl
read_db $build/final.odb

# Write the pins and, over the whole bounding box, an obstruction on each layer that the layout uses
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef from $build/final.odb"
