# Global route

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/global_route.tcl
set ::clock_tree_built 1
load_checkpoint cts_repair $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep a share of each layer's tracks for detailed routing
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Route, and stop on overflow unless the settings accept it
set route_options [list -congestion_iterations $congestion_iterations \
  -congestion_report_file $flow_dir/global_route/congestion_markers.rpt -verbose]
if {$allow_overflow} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options

# Time on the global routes
estimate_parasitics -global_routing
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $flow_dir/global_route/electrical.rpt
save_checkpoint global_route
report_stage global_route
report_corner_slack global_route $repair_corners
report_checks -path_delay min -corner fast -format full > $flow_dir/global_route/hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $flow_dir/global_route/setup_slow.rpt
