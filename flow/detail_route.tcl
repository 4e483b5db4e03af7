# Detailed route

set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/grt.odb
source flow/load.tcl
source flow/backend.tcl

# Route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
write_db $build/route.odb
