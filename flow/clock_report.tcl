# Clock insertion by mode

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/scan_stitch.tcl

set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "cts"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set report_file $flow_dir/$stage/insertion.rpt
puts "Reporting clock insertion of the $stage stage in mode $mode at the $corner corner"

# Load the tree with the mode's constraints, and the extracted wires where
# the stage has them
read_libraries $corner
read_db $flow_dir/$stage/$design.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set spef $flow_dir/$stage/$design.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set block [ord::get_db_block]

proc inside {name prefix} {
  return [expr {[string first $prefix/ $name] == 0}]
}

proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Find where a clock leaves a tree root, and walk back from there through
# the root's own cells to where it enters
proc root_pins {root clock} {
  set exits {}
  foreach inst [$::block getInsts] {
    if {![inside [$inst getName] $root]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![inside [[$other getInst] getName] $root]} {
          set outside 1
        }
      }
      if {$outside && [carries [sta_pin $iterm] $clock]} {
        lappend exits $iterm
      }
    }
  }
  set entries {}
  set queue [lmap iterm $exits {$iterm getInst}]
  set seen {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set inputs [$inst getITerms]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    foreach iterm $inputs {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![carries [sta_pin $iterm] $clock]} {
        continue
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "" && [inside [$driver getName] $root]} {
        lappend queue $driver
      } else {
        lappend entries [sta_pin $iterm]
      }
    }
  }
  return [list $entries [lmap iterm $exits {sta_pin $iterm}]]
}

proc arrival_range {pins} {
  set low inf
  set high -inf
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + $late}]
  }
  if {![llength $pins]} {
    return {- - -}
  }
  return [list $low [expr {$sum / [llength $pins]}] $high]
}

proc ps {value} {
  if {$value eq "-"} {
    return "     -"
  }
  return [format %6.1f $value]
}

# Collect each clock's sinks by tree
set lines {}
lappend lines "Mode $mode ($mode_sdc), $corner corner, $wires, rising late arrivals with the late derate"
lappend lines [format "%-10s %-20s %6s %6s | %6s %6s %6s | %6s %6s %5s" \
  clock root entry exit "min" mean "max" skew margin sinks]
set means {}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set sinks {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {[carries $pin $clock]} {
      lappend sinks $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [carries [sta_pin $iterm] $clock]} {
          lappend sinks [sta_pin $iterm]
        }
      }
    }
  }
  set rows 0
  foreach root $tree_roots {
    lassign [root_pins $root $clock] entries exits
    if {![llength $entries]} {
      continue
    }
    incr rows
    set tree {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {[inside $name $root]} {
        continue
      }
      lappend tree $pin
    }

    # Keep the sinks that this root feeds: those on its clock network
    set network {}
    foreach exit $exits {
      set net [$block findNet [get_full_name [get_nets -of_objects $exit]]]
      dict for {name count} [clock_network $net] {
        dict set network $name 1
      }
    }
    set fed {}
    foreach pin $tree {
      if {[dict exists $network [get_full_name [get_nets -of_objects $pin]]]} {
        lappend fed $pin
      }
    }
    lassign [arrival_range $entries] entry_low entry_mean entry_high
    lassign [arrival_range $exits] exit_low exit_mean exit_high
    lassign [arrival_range $fed] low mean high
    set skew [expr {$high eq "-" ? "-" : $high - $low}]
    set margin [expr {$high eq "-" ? "-" : $insertion_limit - $high}]
    lappend lines [format "%-10s %-20s %s %s | %s %s %s | %s %s %5d" $clock $root \
      [ps $entry_high] [ps $exit_high] [ps $low] [ps $mean] [ps $high] [ps $skew] [ps $margin] [llength $fed]]
    if {$mean ne "-"} {
      dict set means $clock $root [list $entry_high $mean]
    }
  }
  set outside [llength [lmap pin $sinks {
    set name [get_full_name $pin]
    if {[lsearch -glob $tree_roots [lindex [split $name /] 0]] >= 0} continue
    set pin
  }]]
  if {!$rows && $outside} {
    error "$clock reaches $outside clock pins outside the tree roots $tree_roots but passes none of them"
  }
}
lappend lines "entry: latest arrival at the root's clock input, so the trunk from the port"
lappend lines "exit: latest arrival at the root's output, so trunk and root cells"
lappend lines "min, mean, max: arrival at register and SRAM clock pins below the root, so the insertion"
lappend lines "margin: the specification's $insertion_limit ps less the latest arrival"

# Derive the padding that brings each tree of a clock to its latest one,
# as scan_clk needs in shift mode across the three trees
dict for {clock roots} $means {
  if {[dict size $roots] < 2} {
    continue
  }
  set latest -inf
  dict for {root figures} $roots {
    set latest [expr {max($latest, [lindex $figures 1])}]
  }
  lappend lines "Fork of $clock across [dict size $roots] trees:"
  dict for {root figures} $roots {
    lassign $figures entry mean
    lappend lines [format "  %-20s branch %6.1f ps, tree mean %6.1f ps, pad %6.1f ps" \
      $root $entry $mean [expr {$latest - $mean}]]
  }
}

set out [open $report_file a]
foreach line $lines {
  puts $line
  puts $out $line
}
puts $out ""
close $out
