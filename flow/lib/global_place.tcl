source flow/lib/open.tcl

load_stage floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Synthesis leaves one tie cell for all constants; each load gets its own,
# or one tie drives constant ports across the die.
foreach {cell pin} [concat $tie_low $tie_high] {
  repair_tie_fanout -separation 2 [get_lib_pins */$cell/$pin]
}

# global placement
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -density $place_density -timing_driven {*}$routability -pad_left 1 -pad_right 1

write_db $out/global_place.odb
