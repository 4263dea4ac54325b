# Clock insertion and skew check

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/scan_stitch.tcl

set database $::env(CHECK_DATABASE)
set mode_sdc $::env(CHECK_MODE_SDC)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set mode [file rootname [file tail $mode_sdc]]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# The specification's limits, in ps
set skew_limit 60
set insertion_limit 380

proc fail {message} {
  puts "check_clocks: FAIL: $message"
  set out [open $::report_file a]
  puts $out "$::mode $::corner FAIL $message"
  close $out
  exit 1
}

foreach file [list $database $mode_sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner, which is slow or fast"
}
puts "check_clocks: mode $mode at the $corner corner, $database"
set_thread_count $threads

# Read the corner's cells and the macros' typical views
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt $vt_flavours {
  foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$version.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Load the layout with the mode's constraints and propagated clocks
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Apply an edit, where a test gives one
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check_clocks: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Take the extracted wires where the flow wrote them beside the database,
# else the placement estimates
set spef [file rootname $database].spef
if {[file isfile $spef]} {
  read_spef $spef
  set wires "extracted wires ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "check_clocks: timing on $wires"

set block [ord::get_db_block]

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

proc root_of_name {name} {
  foreach root $::tree_roots {
    if {[string first $root/ $name] == 0} {
      return $root
    }
  }
  return ""
}

# Walk back from a clock pin along the clock to the tree root that drives
# it. A flop inside a root belongs to that root's own clock.
array set net_root {}
proc tree_of {iterm clock} {
  set own [root_of_name [[$iterm getInst] getName]]
  if {$own ne ""} {
    return "$own (own)"
  }
  set visited {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::net_root($name)]} {
      set root $::net_root($name)
      break
    }
    lappend visited $name
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set root [expr {[llength [$net getBTerms]] ? "no root" : "no driver"}]
      break
    }
    set inst [$driver getInst]
    set root [root_of_name [$inst getName]]
    if {$root ne ""} {
      break
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [carries [sta_pin $input] $clock]} {
        set net [$input getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      set root "no driver"
    }
  }
  foreach name $visited {
    set ::net_root($name) $root
  }
  return $root
}

# Collect the clock pins of flops and macros, clock gates left out
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach name $macro_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sinks $iterm
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }
}
if {![llength $sinks]} {
  fail "no flop or macro clock pins found"
}
puts "check_clocks: [llength $sinks] flop and macro clock pins"

# Judge each clock of the mode over every pin that it reaches
set lines {}
set failures {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fail "$mode_sdc defines no clock"
}
foreach clock $clocks {
  set trees {}
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    if {![carries $pin $clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    dict lappend trees [tree_of $iterm $clock] [list $arrival [get_full_name $pin]]
  }
  if {![dict size $trees]} {
    lappend lines [format "%-8s %-6s %-10s %-28s reaches no flop or macro" $mode $corner $clock -]
    continue
  }

  # Rows by tree, then the whole domain
  set domain {}
  dict for {tree arrivals} $trees {
    set arrivals [lsort -real -index 0 $arrivals]
    lappend domain {*}$arrivals
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    lappend lines [format "%-8s %-6s %-10s %-28s %6d %8.1f %8.1f %8.1f" $mode $corner $clock $tree \
      [llength $arrivals] $early $late [expr {$late - $early}]]
    if {[string match "no *" $tree]} {
      lappend failures "$clock reaches [llength $arrivals] clock pins through no tree root, such as $late_pin"
    }
  }
  set domain [lsort -real -index 0 $domain]
  lassign [lindex $domain 0] early early_pin
  lassign [lindex $domain end] late late_pin
  set skew [expr {$late - $early}]
  set verdict pass
  if {$late > $insertion_limit} {
    set verdict FAIL
    lappend failures [format "%s insertion %.1f ps at %s, over %d ps" $clock $late $late_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures [format "%s skew %.1f ps, from %s to %s, over %d ps" $clock $skew $early_pin $late_pin $skew_limit]
  }
  lappend lines [format "%-8s %-6s %-10s %-28s %6d %8.1f %8.1f %8.1f  %s" $mode $corner $clock "domain" \
    [llength $domain] $early $late $skew $verdict]
}

# Write the rows and the misses
set out [open $report_file a]
puts $out "# mode $mode, $corner corner, $wires, [file tail $database]"
puts $out [format "# %-6s %-6s %-10s %-28s %6s %8s %8s %8s" mode corner clock tree pins earliest latest skew]
foreach line $lines {
  puts $line
  puts $out $line
}
foreach failure $failures {
  puts "check_clocks: miss: $failure"
  puts $out "$mode $corner miss: $failure"
}
close $out
if {[llength $failures]} {
  puts "check_clocks: FAIL: [llength $failures] misses in mode $mode at the $corner corner"
  exit 1
}
puts "check_clocks: PASS: mode $mode at the $corner corner"
