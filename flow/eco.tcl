# Routed timing repair

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set ::clock_tree_built 1
load_checkpoint route $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Extract the routed wires and give both corners the same parasitics, since
# the kit has one set of extraction rules
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[extraction_options]
  write_spef $::flow_dir/eco/$name.spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $::flow_dir/eco/$name.spef
  }
}

extract_routed before
puts "Routed timing:"
report_corner_slack eco $repair_corners
file rename -force $flow_dir/eco/slack.rpt $flow_dir/eco/slack_before.rpt

# Tell whether any corner misses setup or hold
proc misses {} {
  foreach corner $::repair_corners {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      return 1
    }
  }
  return 0
}

# Start from the router's count of the detailed route
set summary [open $flow_dir/route/route.rpt]
if {![regexp {router_violations (\d+)} [read $summary] -> violations]} {
  error "no violation count in $flow_dir/route/route.rpt"
}
close $summary

for {set round 1} {$round <= $eco_rounds && [misses]} {incr round} {
  puts "ECO round $round"

  # Keep every cell where it stands, so that only new and resized cells move
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # Repair on the extracted wires and legalize the changes
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off every net of a new, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Rerouting [dict size $touched] nets"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $end_iteration -or_seed $route_seed -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  extract_routed round_$round
  report_corner_slack eco $repair_corners
}

save_checkpoint eco
route_summary eco $violations
report_corner_slack eco $repair_corners
