# scan_clk fork padding

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/scan_stitch.tcl
source flow/settings/clock_pad.tcl

# Load the tree in shift mode, where scan_clk runs through all three roots
read_libraries
read_db $flow_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers [split [string map {- " "} $clock_layers]]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inside {name prefix} {
  return [expr {[string first $prefix/ $name] == 0}]
}

# Collect the register and SRAM clock pins below a root, from the nets on
# which the clock leaves it
proc tree_sinks {root} {
  set pins {}
  set seen {}
  foreach inst [$::block getInsts] {
    if {![inside [$inst getName] $root]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set leaves 0
      foreach other [$net getITerms] {
        if {![inside [[$other getInst] getName] $root]} {
          set leaves 1
        }
      }
      if {!$leaves} {
        continue
      }
      dict for {name count} [clock_network $net] {
        if {!$count || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach load [[$::block findNet $name] getITerms] {
          set load_inst [$load getInst]
          set master [$load_inst getMaster]
          set pin [[$load getMTerm] getName]
          if {[$master isBlock] && [lsearch -exact $::macro_clock_pins $pin] >= 0} {
            lappend pins [get_pins [$load_inst getName]/$pin]
          } elseif {[$master isSequential] && ![string match ICG* [$master getName]] \
                      && ([[$load getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK")} {
            lappend pins [get_pins [$load_inst getName]/$pin]
          }
        }
      }
    }
  }
  return $pins
}

# Mean, least and latest rising arrival of scan_clk at a set of pins
proc arrivals {pins} {
  set low inf
  set high -inf
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + $late}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high]
}

# Find the root that each fork branch feeds
set branch_pins {}
foreach buffer [$block getInsts] {
  if {![string match *${fork_port}_branch_* [$buffer getName]]} {
    continue
  }
  set loads {}
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    error "fork branch [$buffer getName] drives [llength $loads] pins, not one"
  }
  set load [lindex $loads 0]
  set root [lindex [split [[$load getInst] getName] /] 0]
  if {[lsearch -exact $tree_roots $root] < 0} {
    error "fork branch [$buffer getName] feeds [[$load getInst] getName], outside the roots $tree_roots"
  }
  dict set branch_pins $root $load
}
if {[dict size $branch_pins] != [llength $tree_roots]} {
  error "the $fork_port fork feeds [dict keys $branch_pins], not all of $tree_roots"
}

# Measure each tree in shift mode
set sinks {}
set before {}
foreach root $tree_roots {
  dict set sinks $root [tree_sinks $root]
  if {![llength [dict get $sinks $root]]} {
    error "no clock pins below $root"
  }
  dict set before $root [arrivals [dict get $sinks $root]]
  puts [format "Tree %s: %d sinks, mean %.1f ps" $root [llength [dict get $sinks $root]] [lindex [dict get $before $root] 0]]
}
set latest [lindex $tree_roots 0]
foreach root $tree_roots {
  if {[lindex [dict get $before $root] 0] > [lindex [dict get $before $latest] 0]} {
    set latest $root
  }
}
set target [lindex [dict get $before $latest] 0]

# Pad each earlier tree with buffers in front of its root, one at a time,
# while it is more than half a buffer's delay earlier than the latest tree
set after $before
set pads {}
foreach root $tree_roots {
  set count 0
  set step $pad_step
  set pin [dict get $branch_pins $root]
  while {$target - [lindex [dict get $after $root] 0] > $step / 2.0} {
    if {$count >= $pad_limit} {
      error "$root still [format %.1f [expr {$target - [lindex [dict get $after $root] 0]}]] ps early after $count pad buffers"
    }
    set previous [lindex [dict get $after $root] 0]
    lassign [$pin getAvgXY] ok x y
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    insert_buffer -buffer_cell $pad_buffer -load_pins [list $sta_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${fork_port}_pad_${root}_$count -net_name ${fork_port}_pad_${root}_$count
    estimate_parasitics -placement
    dict set after $root [arrivals [dict get $sinks $root]]
    set step [expr {[lindex [dict get $after $root] 0] - $previous}]
    incr count
  }
  dict set pads $root $count
}

# Give the pad nets the clock rule of the fork
set ruled 0
foreach net [$block getNets] {
  if {[string match *${fork_port}_pad_* [$net getName]]} {
    assign_ndr -ndr $clock_rule -net [$net getName]
    incr ruled
  }
}
puts "Clock rule on $ruled pad nets"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the fork before and after, and the span over all three trees
set report [open $flow_dir/clock_pad/pad.rpt w]
set lines [list "scan_clk in shift mode ($::env(SHIFT_SDC)), slow corner, placement estimates, rising late arrivals"]
lappend lines [format "%-20s %5s | %8s | %8s %8s %8s" root pads "mean" "mean" "min" "max"]
lappend lines [format "%-20s %5s | %8s | %8s %8s %8s" "" "" before after after after]
set low inf
set high -inf
foreach root $tree_roots {
  lassign [arrivals [dict get $sinks $root]] mean tree_low tree_high
  set low [expr {min($low, $tree_low)}]
  set high [expr {max($high, $tree_high)}]
  lappend lines [format "%-20s %5d | %8.1f | %8.1f %8.1f %8.1f" $root [dict get $pads $root] \
    [lindex [dict get $before $root] 0] $mean $tree_low $tree_high]
}
lappend lines [format "span over the three trees: %.1f ps (latest %.1f less earliest %.1f)" \
  [expr {$high - $low}] $high $low]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

save_checkpoint clock_pad
