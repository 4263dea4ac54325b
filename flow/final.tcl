# Final database, netlist and parasitics

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set ::clock_tree_built 1
load_checkpoint eco $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows and join the fill to the rails
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database and DEF before extraction
save_checkpoint final

# Netlist for equivalence and netlist simulation, without fill and taps
write_verilog -remove_cells $physical_cells $flow_dir/final/$design.v

# Extract, and time both corners on the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $flow_dir/final/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $flow_dir/final/$design.spef
}
report_stage final
report_corner_slack final $repair_corners
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $flow_dir/final/setup_slow.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} > $flow_dir/final/setup_slow_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $flow_dir/final/hold_fast.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $flow_dir/final/hold_fast_worst.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $flow_dir/final/electrical.rpt
report_clock_skew > $flow_dir/final/skew.rpt
report_clock_latency >> $flow_dir/final/skew.rpt

# Carry the router's count of the last detailed route
set summary [open $flow_dir/eco/route.rpt]
if {![regexp {router_violations (\d+)} [read $summary] -> violations]} {
  error "no violation count in $flow_dir/eco/route.rpt"
}
close $summary
route_summary final $violations
