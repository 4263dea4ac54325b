# Shared layout steps

source flow/settings/common.tcl

set_thread_count $::env(FLOW_THREADS)

# Options that the tool's own hooks may add to a step
proc extraction_options {} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read the cells of some corners and the macro views. The macros have a
# typical view only, which every corner takes.
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [concat [set ::${corners}_libs] $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Load the checkpoint of a stage with its constraints and wire values
proc load_checkpoint {stage {corners slow}} {
  puts "Loading the $stage checkpoint at the corners $corners"
  read_libraries $corners
  read_db $::flow_dir/$stage/$::design.odb
  read_sdc $::env(FUNC_SDC)
  set_wire_values
  set_dont_use $::layout_dont_use
  set_routing_layers -signal $::signal_layers
}

# Set the wire values of the kit. It gives M8 and M9 no resistance, which
# stops the grid's drop analysis, so they take the extraction rules' values.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Write the checkpoint of a stage both as a database and as DEF
proc save_checkpoint {stage} {
  puts "Writing the $stage checkpoint"
  set base $::flow_dir/$stage/$::design
  write_def $base.def
  write_db $base.odb.tmp
  file rename -force $base.odb.tmp $base.odb
}

# Report area, utilization and timing of a stage
proc report_stage {stage} {
  set report $::flow_dir/$stage/$stage.rpt
  puts "Reporting the $stage stage"
  report_design_area
  report_design_area > $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} >> $report
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Write the worst and total slack of setup and hold at each corner, one
# line a corner, under the names that sign-off gives the kit's corners
proc report_corner_slack {stage {corners slow}} {
  set report $::flow_dir/$stage/slack.rpt
  set out [open $report w]
  foreach corner $corners {
    set name [dict get $::corner_names $corner]
    set line [format "corner %s setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f" $name \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $out $line
  }
  close $out
}

# Write the router's violation count and the signal nets that have pins on
# two or more terminals but no wire
proc route_summary {stage violations} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set out [open $::flow_dir/$stage/route.rpt w]
  foreach line [list "router_violations $violations" "unrouted_nets [llength $unrouted]"] {
    puts $line
    puts $out $line
  }
  foreach name [lrange $unrouted 0 99] {
    puts $out "unrouted $name"
  }
  close $out
}

# Return the instance paths of some modules, as the database spells them,
# from the hierarchy that synthesis recorded
proc instances_of_modules {modules} {
  set paths {}
  set table [open $::flow_dir/synth/hierarchy.tsv r]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] path module
    if {[lsearch -exact $modules $module] >= 0} {
      lappend paths [string map {\[ \\\[ \] \\\]} $path]/
    }
  }
  close $table
  return $paths
}

# Walk a clock network forward from a net, through clock gates and logic,
# and return each net it holds with its count of clock sinks: register and
# macro clock pins
proc clock_network {start} {
  set found [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set sinks 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        incr sinks
      } elseif {[string match ICG* [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
          incr sinks
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    dict set found [$net getName] $sinks
    lappend queue {*}$next
  }
  return $found
}
