# Global route

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/global_route.tcl
set ::clock_tree_built 1
load_checkpoint cts_repair $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep M5 and V4 out of a band in front of every macro edge whose M4 pins
# no M5 track crosses. Such a pin's via falls on the one track just outside
# the macro, where the stubs of neighbouring pins break the end-of-line
# rules. With the band the router leaves each pin on M4 and climbs beyond
# it at positions of its own choosing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set v4 [$tech findLayer V4]
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($pin_keepout_width * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M4"} {
      continue
    }
    set rect [$iterm getBBox]
    set first [expr {int(ceil(double([$rect xMin] - $track_origin) / $track_step))}]
    if {$track_origin + $first * $track_step <= [$rect xMax]} {
      continue
    }
    if {[$rect xMax] >= [$bbox xMax]} {
      dict set edges east 1
    } elseif {[$rect xMin] <= [$bbox xMin]} {
      dict set edges west 1
    }
  }
  foreach edge [dict keys $edges] {
    if {$edge eq "east"} {
      set x1 [$bbox xMax]
      set x2 [expr {$x1 + $keepout}]
    } else {
      set x2 [$bbox xMin]
      set x1 [expr {$x2 - $keepout}]
    }
    foreach layer [list $m5 $v4] {
      odb::dbObstruction_create $block $layer $x1 [$bbox yMin] $x2 [$bbox yMax]
    }
    puts "Pin keep-out on the $edge edge of [$inst getName]"
  }
}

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
