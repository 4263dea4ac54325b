# Functional ECO on the released layout

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/scan_swap.tcl
source flow/settings/scan_stitch.tcl
source flow/settings/eco_change.tcl
source flow/eco_swap.tcl
source flow/eco_rebalance.tcl
set ::clock_tree_built 1

# Moves of the repair of the new logic, unless the tool's hooks narrow them
if {[info procs eco_repair_options] eq ""} {
  proc eco_repair_options {} {
    return {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
  }
}
if {[info procs eco_repair_config] eq ""} {
  proc eco_repair_config {} {}
}

# Load the released database, which lies outside this flow's folder
set base_db $::env(ECO_BASE_DB)
set changes_file $::env(ECO_CHANGES)
set base_chains $::env(ECO_BASE_CHAINS)
puts "Loading $base_db"
read_libraries $repair_corners
read_db $base_db
read_sdc $::env(FUNC_SDC)
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/route $flow_dir/scan_stitch

# Take out the fill, which final placement puts back
remove_fillers
global_route -start_incremental

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set cells_before [dict size $before]

# Nets whose pins change, to be rerouted, and drivers to check for loads
set touched {}
set sweep_seeds {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ::sweep_seeds [$iterm getInst]
      }
    }
  }
}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "ECO change names a missing [string tolower $kind] $name"
  }
  return $object
}

# The scan nets are marked do-not-touch, which refuses new pins (ODB-0373),
# so the mark is lifted for each connection
proc connect_held {pin net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a cell's scan twin as the scan swap does, unless it stays off the chains
set excluded_prefixes [instances_of_modules $scan_excluded_modules]
proc scan_master {name master} {
  if {![regexp $::flop_pattern $master -> drive flavour]} {
    return ""
  }
  foreach prefix $::excluded_prefixes {
    if {[string first $prefix $name] == 0} {
      return ""
    }
  }
  foreach pattern $::scan_excluded_names {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [format $::scan_master_format $drive $flavour]
}

# Apply the change list
puts "Applying $changes_file"
set new_cells {}
set new_flops {}
set scanned {}
set clock_of {}
set references {}
set removals {}
set counts {}
set in [open $changes_file]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  set action [lindex $fields 0]
  dict incr counts $action
  switch -- $action {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell - flop {
      lassign $fields - name master_name
      if {$action eq "flop"} {
        set twin [scan_master $name $master_name]
        if {$twin ne ""} {
          set master_name $twin
          lappend scanned $name
        }
        lappend new_flops $name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $fields - name pin net_name
      set net [find_object Net $net_name]
      [[find_object Inst $name] findITerm $pin] connect $net
      touch $net
    }
    redrive {
      lassign $fields - name net_name gate_name
      set old_net [find_object Net $name]
      set net [find_object Net $net_name]
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $gate_name} {
          continue
        }
        $iterm disconnect
        connect_held $iterm $net
      }
      foreach bterm [$old_net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          $bterm disconnect
          $bterm connect $net
        }
      }
      touch $old_net
      touch $net
    }
    repoint {
      lassign $fields - name pin net_name
      set iterm [[find_object Inst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find_object Net $net_name]
      $iterm connect $net
      touch $net
    }
    port {
      lassign $fields - name net_name
      set bterm [find_object BTerm $name]
      touch [$bterm getNet]
      $bterm disconnect
      set net [find_object Net $net_name]
      $bterm connect $net
      touch $net
    }
    clock {
      lassign $fields - name pin group
      dict set clock_of $name [list $pin $group]
    }
    reference {
      lassign $fields - group name
      dict lappend references $group $name
    }
    remove {
      lappend removals [find_object Inst [lindex $fields 1]]
    }
    default {
      error "unknown ECO change: $line"
    }
  }
}
close $in
puts "Changes: $counts"

# Return the scan inputs and scan outputs that a chain reaches from a net,
# through the buffers that hold repair may have put on it
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp $::eco_chain_buffers [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Take the removed registers off their chains, then out
set removed_outputs {}
foreach inst $removals {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    set chain_in [$si getNet]
    set next [chain_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      error "[$inst getName] passes its chain to [llength $next] scan inputs"
    }
    set next [lindex $next 0]
    set net [$next getNet]
    touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $next disconnect
    $net setDoNotTouch $held
    connect_held $next $chain_in
    touch $chain_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      if {[$iterm isOutputSignal]} {
        lappend removed_outputs $net
      }
      touch $net
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
}

# Place each new cell at the centre of the placed cells and ports it
# connects to, in rounds, since some connect only to other new cells. Nets
# of high fanout, such as enables and selects, count only for cells that
# have no other placed neighbour after five rounds.
set crowded [lmap value $eco_crowded_box {expr {round($value * $dbu)}}]
set core [$block getCoreArea]
set unplaced $new_cells
set moved_out 0
for {set round 0} {[llength $unplaced] && $round < 20} {incr round} {
  set fanout_limit [expr {$round < 5 ? $eco_place_fanout : 1000000}]
  set waiting {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [center $neighbour] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign $crowded x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set sides [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
      incr moved_out
    }
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to nothing placed"
}
puts "Placed [llength $new_cells] new cells near their connections, $moved_out of them kept out of the crowded area"

# Join each new flop to the leaf net of the nearest kept flop of its clock.
# A removed flop is no reference.
dict for {group names} $references {
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend kept $inst
    }
  }
  dict set references $group $kept
}
proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach name $new_flops {
  set inst [find_object Inst $name]
  lassign [dict get $clock_of $name] pin group

  # Take a leaf that still has room under the fanout limit of the clock
  # buffers, so that the tree keeps its electrical margins
  set open_references [lmap candidate [dict get $references $group] {
    expr {[llength [[[$candidate findITerm CLK] getNet] getITerms]] <= $eco_leaf_loads ? $candidate : [continue]}
  }]
  if {![llength $open_references]} {
    error "no clock leaf of $name has room for another load"
  }
  set reference [nearest $inst $open_references]
  set leaf [[$reference findITerm CLK] getNet]
  connect_held [$inst findITerm $pin] $leaf
  touch $leaf
  puts "Clock of $name from leaf net [$leaf getName], beside [$reference getName]"

  # Stitch a scan flop into its neighbour's chain, just ahead of it, so
  # that no chain comes to end on a new synchronizer stage
  if {[lsearch -exact $scanned $name] < 0} {
    puts "  $name stays off the chains"
    continue
  }
  set neighbours [lmap candidate [dict get $references $group] {
    expr {[$candidate findITerm SI] eq "NULL" ? [continue] : $candidate}
  }]
  set neighbour [nearest $inst $neighbours]
  set neighbour_si [$neighbour findITerm SI]
  set chain_in [$neighbour_si getNet]
  connect_held [$inst findITerm SI] $chain_in
  connect_held [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  $neighbour_si disconnect
  connect_held $neighbour_si [[$inst findITerm QN] getNet]
  touch $chain_in
  touch [[$neighbour findITerm SE] getNet]
  puts "  $name stitched ahead of [$neighbour getName]"
}

# Sweep the logic that lost its last load, from the drivers of changed nets
proc unloaded {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set swept 0
set queue $sweep_seeds
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[catch {$inst getName}] || ![unloaded $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net $inputs {
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
puts "Swept $swept cells left without loads"

# Tie the logic that a removed register still drives. The comparison
# proved every kept pin with the register's output left free, so a tie
# cell holds the net low without changing any of them.
set tie_master [$db findMaster [lindex $eco_tie_cell 0]]
set tied 0
foreach net $removed_outputs {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set name "[file dirname [$net getName]]/${eco_name_prefix}_tie_[incr tied]"
  set tie [odb::dbInst_create $block $tie_master [string trimleft $name ./]]
  lassign [center [[lindex $loads 0] getInst]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend new_cells $tie
  connect_held [$tie findITerm [lindex $eco_tie_cell 1]] $net
  touch $net
}
puts "Tied $tied nets that removed registers still drive"

# Drop nets left with no pins, and check that every changed net with
# loads has exactly one driver
set dropped 0
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  set loads [llength [$net getBTerms]]
  incr loads -$drivers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  } elseif {$loads > 0 && $drivers != 1} {
    puts "ERROR: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if {$faults} {
  error "$faults changed nets have no single driver"
}
puts "Dropped $dropped empty nets"

# Legalize the new cells with every other cell held where it stands
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Regroup chains of new AND and OR gates so that their late inputs enter
# last, with wires estimated from placement
estimate_parasitics -placement
puts [format "Setup before regrouping: slow setup_wns %.2f" [worst_slack -max -corner slow]]
set regrouped [regroup_new_logic $before $eco_regroup_margin $eco_regroup_gain]
puts "Regrouped $regrouped input pairs of new gates"
set retapped [retap_new_pins $before $eco_regroup_margin $eco_retap_hold_floor]
puts "Moved $retapped pins of new cells ahead of buffers"

# Route the changed nets globally, so that the repair below times every
# net on a global route rather than on a placement estimate: in ECO 2 the
# estimate from placement read up to 37 ps more slack than the routed
# wires
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental

# Repair setup on the new logic before it is routed in detail. Every kept
# cell is marked do-not-touch, since locking alone lets the repair resize
# and remove kept cells, so the repair sizes only the copies and buffers
# nets. The copies come from a synthesis that never saw their places, and
# the routed repair later may size no cell.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# Hold the scan nets too, from each scan input back through its chain
# buffers, since the repair may buffer a flop output that also feeds logic
set held_nets {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set net [$si getNet]
  while {$net ne "NULL" && ![$net isSpecial]} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $eco_chain_buffers [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts "Setup before the repair of the new logic:"
foreach corner $repair_corners {
  puts [format "  %s setup_wns %.2f" $corner [worst_slack -max -corner $corner]]
}
eco_repair_config
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}[eco_repair_options]
# A repair that starts far from its target takes fewer steps (RSZ-9960:
# ECO 3 started at -529 ps), so it is called again from where it ended,
# while a call still gains
for {set call 2} {$call <= $eco_setup_repairs && [worst_slack -max -corner slow] < $eco_setup_margin} {incr call} {
  set start [worst_slack -max -corner slow]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}[eco_repair_options]
  puts [format "Repair call %d: slow setup_wns %.2f from %.2f" $call [worst_slack -max -corner slow] $start]
  if {[worst_slack -max -corner slow] < $start + 1.0} {
    break
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "Setup after it:"
foreach corner $repair_corners {
  puts [format "  %s setup_wns %.2f" $corner [worst_slack -max -corner $corner]]
}

# Regroup and retap again on the repaired logic, with global-route wires
set regrouped_late [regroup_new_logic $before $eco_regroup_margin $eco_regroup_gain]
set retapped_late [retap_new_pins $before $eco_regroup_margin $eco_retap_hold_floor]
puts "After the repair: regrouped $regrouped_late input pairs, moved $retapped_late pins ahead of buffers"

# Where setup still misses, swap cells of the worst paths to a faster
# threshold
set kept_swaps [swap_kept_cells $before $eco_kept_swaps $eco_setup_margin]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
check_placement

# Compare every cell with where it stood
set added 0
set kept 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  incr kept
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set removed [expr {$cells_before - $kept}]

# Reroute the changed nets
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $touched] nets"
global_route -end_incremental
set pass 0
set violations -1
while {$violations != 0 && $pass < $eco_route_passes} {
  incr pass
  detailed_route -output_drc $flow_dir/route/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $end_iteration -or_seed $route_seed -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Pass $pass left $violations violations"
}
global_connect

# Trace the chains from their scan inputs and list them for the netlist
# simulations, with the tree of each chain from the released list
set trees {}
set table [open $base_chains]
gets $table
while {[gets $table line] >= 0} {
  dict set trees [lindex [split $line \t] 0] [lindex [split $line \t] 1]
}
close $table
set record [open $flow_dir/scan_stitch/chains.tsv w]
puts $record "chain\ttree\tposition\tinstance\tinversions"
set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[find_object BTerm [format $scan_in_format $index]] getNet]
  set position 0
  while {1} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      foreach iterm [$net getITerms] {
        puts "  [$net getName]: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
      error "chain $index reaches [llength $next] scan inputs after $position flops"
    }
    set next [lindex $next 0]
    if {[$next getName] eq [format $scan_out_format $index]} {
      break
    }
    set inst [$next getInst]
    puts $record "$index\t[dict get $trees $index]\t$position\t[string map {\\ {}} [$inst getName]]\t$position"
    incr position
    set net [[$inst findITerm QN] getNet]
  }
  incr chained $position
}
close $record
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "the chains hold $chained flops of $scan_flops"
}
puts "Chains traced: $scan_chains chains, $chained scan flops"

# Write the database and the change report
save_checkpoint route
route_summary route $violations
set report [open $flow_dir/route/eco_change.rpt w]
foreach {label value} [list \
    "cells before" $cells_before \
    "cells added" $added \
    "cells removed" $removed \
    "cells swept" $swept \
    "cells moved" [llength $moved] \
    "cells resized" [llength $resized] \
    "new flops" [llength $new_flops] \
    "new scan flops" [llength $scanned] \
    "nets rerouted" [dict size $touched] \
    "router violations" $violations] {
  puts [format "%-18s %d" $label $value]
  puts $report [format "%-18s %d" $label $value]
}
foreach name [lrange $moved 0 49] {
  puts $report "moved $name"
}
close $report
