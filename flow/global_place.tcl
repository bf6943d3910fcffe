# Global placement

source flow/common.tcl
open_stage scan_swap

# Routing layers and the room the placer expects to keep on them
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer the ports so the top sees one known driver and load
buffer_ports

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density
report_stage_timing global_place
check_flow_rules global_place

save_stage global_place
