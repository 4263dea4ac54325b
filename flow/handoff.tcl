# Hand-off views

source flow/settings/common.tcl
source flow/settings/final.tcl
source flow/settings/handoff.tcl

set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set final_db $flow_dir/final/$design.odb
set spef $handoff_dir/$design.spef
file mkdir $handoff_dir/logs

# The manifest step runs in a plain Tcl shell
if {$step ne "manifest"} {
  source flow/common.tcl
}

# Abstract, powered netlist and parasitics
if {$step eq "views"} {
  puts "Reading $final_db"
  read_db $final_db
  set_wire_values

  # Write the abstract from the pins and shapes as placed
  write_abstract_lef {*}$abstract_options $handoff_dir/$design.lef

  # Write the netlist with supply pins, without fill and taps as the plain one
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/${design}_pg.v

  # Extract as the final stage does, with the rules that sign-off reads
  extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}

# Constraints of one mode, as sign-off reads them, with both sign-off
# corners loaded so that each port's reference register stands near the
# mean clock arrival at SS and at FF
if {$step eq "sdc"} {
  set mode_sdc $::env(HANDOFF_SDC)
  set mode [file rootname [file tail $mode_sdc]]
  read_libraries $repair_corners
  read_db $final_db
  set_wire_values
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set sdc $handoff_dir/${design}_$mode.sdc
  write_sdc -digits 4 $sdc.tmp

  # Drop the library from each driving cell. The writer names the SS file,
  # which a session at FF does not hold.
  set in [open $sdc.tmp]
  set text [read $in]
  close $in
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set out [open $sdc w]
  puts -nonewline $out $text
  close $out
  file delete $sdc.tmp
  puts "Wrote the $mode constraints"
}

# Timing model of one corner, in a session with that corner alone. With
# both loaded, the fast model gets the slow clock-to-output.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set name [dict get $corner_names $corner]

  # Copy the functional constraints without their input drive. The model
  # would count the clock port's driver into every arc, and the top puts
  # its own driver in front of each pin.
  set sdc_dir $handoff_dir/logs/constraints_$name
  file delete -force $sdc_dir
  file mkdir $sdc_dir
  set dropped 0
  foreach source [glob [file dirname $::env(FUNC_SDC)]/*.sdc [file dirname $::env(FUNC_SDC)]/*.tcl] {
    set in [open $source]
    set out [open $sdc_dir/[file tail $source] w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      puts $out $line
    }
    close $in
    close $out
  }
  puts "Left out $dropped set_driving_cell lines"

  # Load the corner with the extracted wires and the functional mode
  read_libraries $corner
  read_db $final_db
  set_wire_values
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_dir/[file tail $::env(FUNC_SDC)]

  # Write the model, then mark it as an estimate in its header
  set lib $handoff_dir/${design}_[string tolower $name].lib
  write_timing_model -library_name ${design}_[string tolower $name] -cell_name $design $lib.tmp
  set in [open $lib.tmp]
  set body [read $in]
  close $in
  set out [open $lib w]
  puts $out "/* $design timing model at the $name corner ([dict get $model_conditions $corner]),"
  puts $out "   functional mode, from the final layout's extracted wires and its"
  puts $out "   functional constraints without input drive."
  puts $out "   $model_caveat */"
  puts -nonewline $out $body
  close $out
  file delete $lib.tmp
  puts "Wrote $lib"
}

# Manifest of every view, with the commit and the flow run
if {$step eq "manifest"} {
  set commit [exec git rev-parse HEAD]
  if {[catch {exec git diff --quiet HEAD}]} {
    append commit -dirty
  }
  set run_stamp [string range [exec cat $flow_dir/final/stamp] 0 15]
  set run_time [clock format [file mtime $final_db] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

  set out [open $handoff_dir/manifest.txt.tmp w]
  puts $out "$design hand-off views"
  puts $out ""
  puts $out "Commit:    $commit"
  puts $out "Flow run:  [file normalize $flow_dir], final database of $run_time, stage inputs $run_stamp"
  puts $out "Written:   [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]"
  puts $out ""
  puts $out [format "%-24s %-11s %-9s %-8s %s" File View Corner Mode SHA-256]
  foreach {file view corner mode} $manifest_rows {
    set file [string map [list DESIGN $design] $file]
    set digest [lindex [exec sha256sum $handoff_dir/$file] 0]
    puts $out [format "%-24s %-11s %-9s %-8s %s" $file $view $corner $mode $digest]
  }
  puts $out ""
  puts -nonewline $out [string map [list DESIGN $design] $manifest_notes]
  close $out
  file rename -force $handoff_dir/manifest.txt.tmp $handoff_dir/manifest.txt
  puts "Wrote $handoff_dir/manifest.txt for $commit"
}
