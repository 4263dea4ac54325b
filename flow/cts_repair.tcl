# Timing repair after the clock tree

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/cts_repair.tcl

# Read the constraints again with the tree built, so that clocks propagate
# and the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
load_checkpoint clock_pad $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
puts "Before repair:"
report_corner_slack cts_repair $repair_corners
file rename -force $flow_dir/cts_repair/slack.rpt $flow_dir/cts_repair/slack_before.rpt

# Repair setup, then hold with its margin, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $flow_dir/cts_repair/electrical.rpt
save_checkpoint cts_repair
report_stage cts_repair
puts "After repair:"
report_corner_slack cts_repair $repair_corners
