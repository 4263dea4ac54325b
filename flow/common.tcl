# Shared layout steps

source flow/settings/common.tcl

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner and the macro views
proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Load the checkpoint of a stage with its constraints and wire values
proc load_checkpoint {stage} {
  puts "Loading the $stage checkpoint"
  read_libraries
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
