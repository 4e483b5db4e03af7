# Detailed route

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/grt.odb
source flow/load.tcl
source flow/backend.tcl

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/route_drc.rpt {*}[pass_bound route_passes] -verbose 1
write_db $build/route.odb
