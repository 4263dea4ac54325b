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

# Chain delay cells between each such port and its loads, and keep
# repair from taking them out
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $scan_in_delay_cell]
set delay_cells {}
foreach bterm [$block getBTerms] {
  set count 0
  foreach {pattern cells} $port_delay_cells {
    if {[string match $pattern [$bterm getName]]} {
      set count $cells
    }
  }
  set net [$bterm getNet]
  if {!$count || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set location [[lindex $loads 0] getInst]
  set driven $net
  set index [string map {\[ _ \] ""} [$bterm getName]]
  for {set cell 0} {$cell < $count} {incr cell} {
    set inst [odb::dbInst_create $block $delay_master ${index}_delay_$cell]
    set output [odb::dbNet_create $block ${index}_delayed_$cell]
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$location getLocation]
    $inst setPlacementStatus PLACED
    lappend delay_cells [$inst getName]
    set driven $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
}
global_connect
set_dont_touch [get_cells $delay_cells]
puts "Added [llength $delay_cells] port delay cells"

# Keep the scan_en tree as stitched. Setup repair had rebuffered its upper
# levels with INVx2 chains, which brought the 0.33 ns slews back.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_*]
estimate_parasitics -placement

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
