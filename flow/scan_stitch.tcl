# Scan stitching

source flow/common.tcl
source flow/settings/scan_stitch.tcl
load_checkpoint place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the iterm that drives a net, or an empty string
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the input that a cell passes on: the clock of a clock gate, or
# the one input of a buffer or inverter
proc passed_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Find the tree of a clock net by walking back to a tree root
array set tree_of_net {}
proc tree_of {net} {
  set path {}
  set tree ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[info exists ::tree_of_net($name)]} {
      set tree $::tree_of_net($name)
      break
    }
    lappend path $name
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net $name has no driving cell: its flops lie outside the trees $::tree_roots"
    }
    set inst [$driver getInst]
    foreach root $::tree_roots {
      if {[string first $root/ [$inst getName]] == 0} {
        set tree $root
      }
    }
    if {$tree ne ""} {
      break
    }
    set input [passed_input $inst]
    if {$input eq ""} {
      error "clock of net $name passes [$inst getName], which is no buffer, inverter or clock gate"
    }
    set net [$input getNet]
  }
  if {$tree eq ""} {
    error "clock net [lindex $path 0] reaches no tree root within 64 cells"
  }
  foreach name $path {
    set ::tree_of_net($name) $tree
  }
  return $tree
}

# Find the synchronizer instances
set synchronizers [instances_of_modules $synchronizer_modules]

# Tell the first stage of a synchronizer: its data comes from outside it
proc first_stage {inst} {
  set name [$inst getName]
  set owner ""
  foreach prefix $::synchronizers {
    if {[string first $prefix $name] == 0} {
      set owner $prefix
    }
  }
  if {$owner eq ""} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      return [expr {[string first $owner [$source getName]] != 0}]
    }
    set input [passed_input $source]
    if {$input eq ""} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Sort the scan flops into their trees
puts "Sorting the scan flops by clock tree"
array set flops {}
foreach root $tree_roots {
  set flops($root) {}
}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set tree [tree_of [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops($tree) [list $inst $x $y]
}
set total 0
set first_stages 0
foreach root $tree_roots {
  incr total [llength $flops($root)]
  foreach flop $flops($root) {
    incr first_stages [first_stage [lindex $flop 0]]
  }
  puts "  $root: [llength $flops($root)] scan flops"
}
puts "  $first_stages of them are first stages of synchronizers"

# Share the chains among the trees by their flops, at least one each,
# largest remainders first
set shares {}
set given 0
foreach root $tree_roots {
  set exact [expr {double($scan_chains) * [llength $flops($root)] / $total}]
  set whole [expr {max(1, int(floor($exact)))}]
  dict set shares $root $whole
  lappend remainders [list $root [expr {$exact - floor($exact)}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $scan_chains} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $scan_chains} {
  error "chains shared as $shares, not $scan_chains in all"
}

# Order each tree's flops in bands, west to east and back, and cut the
# order into chains of equal length
set chains {}
foreach root $tree_roots {
  set ordered {}
  set bands {}
  foreach flop $flops($root) {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 1 [dict get $bands $band]]
  }
  set count [dict get $shares $root]
  set length [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $length / $count}]
    set last [expr {($i + 1) * $length / $count - 1}]
    set chain {}
    foreach flop [lrange $ordered $first $last] {
      lappend chain [lindex $flop 0]
    }

    # Move the last flop that is no synchronizer first stage to the end
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [first_stage [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $i of $root holds only synchronizer first stages"
    }
    if {$end < [llength $chain] - 1} {
      set moved [lindex $chain $end]
      set chain [concat [lreplace $chain $end $end] [list $moved]]
      puts "Chain [llength $chains] would end on a synchronizer's first stage: [$moved getName] moved to its end"
    }
    lappend chains [list $root $chain]
  }
}

# Make a net on an output that has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
set record [open $flow_dir/scan_stitch/chains.tsv w]
puts $record "chain\ttree\tposition\tinstance\tinversions"
set summary [open $flow_dir/scan_stitch/chains.rpt w]
puts $summary "Scan chains. SDFH has only QN, so each flop passes its chain an inverted"
puts $summary "value: the value that scan_in gives a flop reaches it through as many"
puts $summary "inversions as there are flops before it, and scan_out shows the last flop"
puts $summary "inverted, so a chain of odd length inverts from scan_in to scan_out."
set line [format "%5s  %-20s %7s  %s" chain tree flops "scan_out inverted"]
puts $line
puts $summary $line
set index 0
foreach entry $chains {
  lassign $entry root chain
  set scan_in [$block findBTerm [format $scan_in_format $index]]
  set scan_out [$block findBTerm [format $scan_out_format $index]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port pair for chain $index"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]

    # Each flop's QN is its stored value inverted, so the value that
    # reaches a flop has passed one inversion for each flop before it
    puts $record "$index\t$root\t$position\t[string map {\\ {}} [$inst getName]]\t$position"
    incr position
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    set driver [driver_of $old]
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old
  }
  set line [format "%5d  %-20s %7d  %s" $index $root [llength $chain] \
    [expr {[llength $chain] % 2 ? "yes" : "no"}]]
  puts $line
  puts $summary $line
  incr index
}
close $record
close $summary

# Build the scan_en tree: leaf buffers over runs of flops along each
# chain, then stronger buffers over the buffers, up to one root on the port
puts "Building the scan_en buffer tree"
set buffer_master [$db findMaster $scan_enable_buffer]
set groups {}
foreach entry $chains {
  set chain [lindex $entry 1]
  for {set i 0} {$i < [llength $chain]} {incr i $scan_enable_fanout} {
    set group {}
    foreach inst [lrange $chain $i [expr {$i + $scan_enable_fanout - 1}]] {
      set se [$inst findITerm SE]
      $se disconnect
      lappend group $se
    }
    lappend groups $group
  }
}
set tree_master [$db findMaster $scan_enable_tree_buffer]
set level 0
while {1} {
  set drivers {}
  foreach group $groups {
    set name scan_en_buffer_${level}_[llength $drivers]
    set master [expr {$level == 0 ? $buffer_master : $tree_master}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block scan_en_${level}_[llength $drivers]]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach sink $group {
      $sink connect $net
      set box [[$sink getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  puts "  level $level: [llength $drivers] buffers"
  incr level
  if {[llength $drivers] == 1} {
    break
  }
  set groups {}
  for {set i 0} {$i < [llength $drivers]} {incr i $scan_enable_tree_fanout} {
    lappend groups [lrange $drivers $i [expr {$i + $scan_enable_tree_fanout - 1}]]
  }
}
set sinks $drivers
set port_net [[$block findBTerm $scan_enable_port] getNet]
[lindex $sinks 0] connect $port_net

# Drop the tie cell once nothing reads it
if {[llength [$tie_net getITerms]] <= 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
} else {
  error "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
global_connect

estimate_parasitics -placement
save_checkpoint scan_stitch
report_stage scan_stitch
