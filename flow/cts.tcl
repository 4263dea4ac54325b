# Trial clock tree

source flow/common.tcl
source flow/settings/cts.tcl
load_checkpoint repair

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers [split [string map {- " "} $clock_layers]]

# Take the SRAM clock pins off their nets while the tree is built. The
# tree builder would put them on a macro tree of their own, which clocked
# SRAMs far ahead of their flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
      if {$driver eq ""} {
        error "the clock net of [$inst getName]/$pin has no driving cell"
      }
      lappend macro_clocks [list $iterm $driver]
      $iterm disconnect
    }
  }
}
puts "Took [llength $macro_clocks] SRAM clock pins off the tree"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $tree_max_skew -apply_ndr none
report_cts -out_file $flow_dir/cts/tree.rpt

# Give a buffer to any clock that the tree builder left without one, as it
# may for ten registers or fewer, since sign-off asks for a built tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    set buffered 0
    dict for {name sinks} [clock_network $net] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      set name [get_name $clock]
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
        -buffer_name ${name}_tree_buffer -net_name ${name}_tree
      puts "Clock $name had no tree: buffered its source net"
    }
  }
}

# Return the nets of a tree below a net, through its buffers, each with the
# count of register pins on it
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    lappend found [list $net $registers]
  }
  return $found
}

# Count the loads of a net
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Give each SRAM clock pin a leaf buffer of its own, driven from the level
# above the register leaves at the point nearest the pin, so that it sees
# about the latency of the flops around it
set db [ord::get_db]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm driver
  set net [[[$block findInst [lindex $driver 0]] findITerm [lindex $driver 1]] getNet]
  set net_name [$net getName]
  set leaves {}
  foreach item [tree_nets $net] {
    if {[lindex $item 1] > 0} {
      lappend leaves [[lindex $item 0] getName]
    }
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set feed $net
  set leaf_master [$db findMaster [lindex $clock_buffers 0]]
  set best_distance inf
  foreach item [tree_nets $net] {
    set candidate [lindex $item 0]
    foreach load [$candidate getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set buffer [$load getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$buffer getMaster] getName]]} {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [lsearch -exact $leaves [$output getName]] < 0} {
        continue
      }
      if {[net_loads $candidate] >= $clock_net_loads} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set feed $candidate
        set leaf_master [$buffer getMaster]
        set best_distance $distance
      }
    }
  }
  if {$feed eq $net && [net_loads $net] >= $clock_net_loads} {
    error "no net of the tree above [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has room for its buffer"
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_sram_buffer_$index]
  set leaf [odb::dbNet_create $block clock_sram_$index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  if {$feed eq $net} {
    puts "No register leaves below $net_name: [[$iterm getInst] getName] takes its buffer from the root"
  }
  incr index
}
global_connect
puts "Gave $index SRAM clock pins their own leaf buffers"

# Buffer the scan_clk fork: one buffer at the pin, one at each switch
set dbu [$block getDbUnitsPerMicron]
set fork_net [get_nets -of_objects [get_ports $fork_port]]
set branch 0
foreach load [get_pins -of_objects $fork_net -filter "direction == input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
  lassign [[$inst findITerm [get_property $load lib_pin_name]] getAvgXY] ok x y
  insert_buffer -buffer_cell $fork_branch_buffer -load_pins [list $load] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${fork_port}_branch_$branch -net_name ${fork_port}_branch_$branch
  incr branch
}
set bterm [$block findBTerm $fork_port]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
insert_buffer -buffer_cell $fork_root_buffer -net $fork_net \
  -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu - 2.0}]] \
  -buffer_name ${fork_port}_root -net_name ${fork_port}_fork
puts "Buffered the $fork_port fork: a root and $branch branches"

# Give the nets above the leaves the clock rule
create_ndr -name $clock_rule -width [list $clock_rule_layers *2] -spacing [list $clock_rule_layers *2]
set ruled 0
set leaves 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    dict for {name sinks} [clock_network $net] {
      if {$sinks == 0} {
        assign_ndr -ndr $clock_rule -net $name
        incr ruled
      } else {
        incr leaves
      }
    }
  }
}
foreach net [get_nets ${fork_port}_*] {
  assign_ndr -ndr $clock_rule -net [get_full_name $net]
  incr ruled
}
puts "Clock rule on $ruled nets above $leaves leaf nets"

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_clock_skew > $flow_dir/cts/skew.rpt
report_clock_latency >> $flow_dir/cts/skew.rpt

save_checkpoint cts
report_stage cts
