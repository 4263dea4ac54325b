# Global-route congestion map

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/global_route.tcl
source flow/settings/congestion_map.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "cts_repair"}]
set report $::env(CONGESTION_REPORT)
load_checkpoint $stage $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with the flow's track shares, with and without the extra iterations
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 0}]
global_route -congestion_iterations $iterations -allow_congestion

# Sum usage and capacity of each gcell by direction over the signal layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
puts "Summing $columns x $rows gcells over [llength $layers] layers"
array set used {}
array set capacity {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    foreach direction {h v uh uv} {
      set used($column,$row,$direction) 0.0
      set capacity($column,$row,$direction) 0.0
    }
    foreach layer $layers {
      set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
      set usage [$grid getUsage $layer $column $row]
      set tracks [$grid getCapacity $layer $column $row]
      set used($column,$row,$direction) [expr {$used($column,$row,$direction) + $usage}]
      set capacity($column,$row,$direction) [expr {$capacity($column,$row,$direction) + $tracks}]
      if {[$layer getRoutingLevel] >= 5} {
        set used($column,$row,u$direction) [expr {$used($column,$row,u$direction) + $usage}]
        set capacity($column,$row,u$direction) [expr {$capacity($column,$row,u$direction) + $tracks}]
      }
    }
  }
}

# Load of a gcell: the worse direction's usage over its capacity
proc gcell_load {column row} {
  set worst 0.0
  foreach direction {h v} {
    set total $::capacity($column,$row,$direction)
    set load [expr {$total > 0 ? $::used($column,$row,$direction) / $total : ($::used($column,$row,$direction) > 0 ? 9.99 : 0.0)}]
    set worst [expr {max($worst, $load)}]
  }
  return $worst
}

# Load of one direction of a gcell
proc direction_load {column row direction} {
  set total $::capacity($column,$row,$direction)
  return [expr {$total > 0 ? $::used($column,$row,$direction) / $total : 0.0}]
}

# Count gcells over full, in the die and in the watched window
proc window_figures {x1 y1 x2 y2} {
  set count 0
  set over 0
  set sum 0.0
  set peak 0.0
  set upper 0.0
  for {set column 0} {$column < $::columns} {incr column} {
    set x [expr {([lindex $::xs $column] + [lindex $::xs [expr {$column + 1}]]) / 2.0 / $::dbu}]
    if {$x < $x1 || $x > $x2} {
      continue
    }
    for {set row 0} {$row < $::rows} {incr row} {
      set y [expr {([lindex $::ys $row] + [lindex $::ys [expr {$row + 1}]]) / 2.0 / $::dbu}]
      if {$y < $y1 || $y > $y2} {
        continue
      }
      set load [gcell_load $column $row]
      incr count
      set sum [expr {$sum + $load}]
      set peak [expr {max($peak, $load)}]
      set upper [expr {$upper + [direction_load $column $row uh]}]
      if {$load > 1.0} {
        incr over
      }
    }
  }
  return [list $count $over $sum $peak $upper]
}

set out [open $report w]
puts $out "# Global-route congestion of the $stage checkpoint, $iterations extra iterations"
puts $out "# load of a gcell: usage over capacity of its worse direction, M2 to M7; over a macro"
puts $out "# the blocked M2 to M4 count as used, so M5_M7_h gives the horizontal load above it"
puts $out [format "%-10s %8s %8s %8s %8s %8s %8s" area gcells over_100 over_% mean peak M5_M7_h]
set die_um [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach {name box} [list die $die_um window $congestion_window] {
  lassign [window_figures {*}$box] count over sum peak upper
  puts $out [format "%-10s %8d %8d %8.2f %8.3f %8.3f %8.3f" $name $count $over [expr {100.0 * $over / max($count, 1)}] \
    [expr {$sum / max($count, 1)}] $peak [expr {$upper / max($count, 1)}]]
}

# Tiles of the map, for the picture and for the most loaded places
puts $out "# tile x_um y_um mean_load over_100 horizontal vertical horizontal_M5_M7 vertical_M5_M7"
set step $congestion_tile
for {set column 0} {$column < $columns} {incr column $step} {
  for {set row 0} {$row < $rows} {incr row $step} {
    set sum 0.0
    set horizontal 0.0
    set vertical 0.0
    set upper_horizontal 0.0
    set upper_vertical 0.0
    set count 0
    set over 0
    for {set c $column} {$c < min($column + $step, $columns)} {incr c} {
      for {set r $row} {$r < min($row + $step, $rows)} {incr r} {
        set load [gcell_load $c $r]
        set sum [expr {$sum + $load}]
        set horizontal [expr {$horizontal + [direction_load $c $r h]}]
        set vertical [expr {$vertical + [direction_load $c $r v]}]
        set upper_horizontal [expr {$upper_horizontal + [direction_load $c $r uh]}]
        set upper_vertical [expr {$upper_vertical + [direction_load $c $r uv]}]
        incr count
        if {$load > 1.0} {
          incr over
        }
      }
    }
    set x [expr {[lindex $xs $column] / double($dbu)}]
    set y [expr {[lindex $ys $row] / double($dbu)}]
    puts $out [format "tile %.2f %.2f %.3f %d %.3f %.3f %.3f %.3f" $x $y [expr {$sum / $count}] $over \
      [expr {$horizontal / $count}] [expr {$vertical / $count}] [expr {$upper_horizontal / $count}] [expr {$upper_vertical / $count}]]
  }
}
close $out
puts "Wrote $report"
