# Detailed route

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
load_checkpoint global_route $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route, and call the router again on what is left, since each further
# call goes on from the wires of the last one
set pass 0
set violations -1
while {$violations != 0 && $pass < $route_passes} {
  incr pass
  puts "Detailed route, pass $pass"
  detailed_route -output_drc $flow_dir/route/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $end_iteration -or_seed $route_seed -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Pass $pass left $violations violations"
}

save_checkpoint route
route_summary route $violations
