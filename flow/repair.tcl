# Placement repair

source flow/common.tcl
source flow/settings/repair.tcl
load_checkpoint scan_stitch
estimate_parasitics -placement

# Buffer the ports, and by hand those under case analysis
buffer_ports -buffer_cell $port_buffer
foreach port $case_inputs {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
check_placement -verbose

# Time at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $flow_dir/repair/electrical.rpt
save_checkpoint repair
report_stage repair
