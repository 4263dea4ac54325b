# Synthesis of vervain_ra

source flow/settings/common.tcl

set stage_dir $flow_dir/synth
set netlist $stage_dir/$design.v
set units_report $stage_dir/units.rpt
set units_table $stage_dir/units.tsv
set hierarchy_table $stage_dir/hierarchy.tsv
file mkdir $stage_dir

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, base flavour first so that its units hold
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# Keep every register as written and in its own polarity, so that the
# register checks and equivalence can pair them by name. This is set before
# the outline is frozen because it costs about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the hierarchy for debug and reports by unit
set_keep_hierarchy -all

# Read the design
set options {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend options -include $folder
}
if {[info exists ::env(TRACKER_ENTRIES)] && $::env(TRACKER_ENTRIES) ne ""} {
  lappend options -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES)
}
read_rtl -top $design {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Build
synthesize -effort high -stages $stage_dir/stages
report_results
report_estimate -path_count 5
write_netlist $netlist

# Count cells by unit, a unit being a top-level instance, and by the
# instances inside each unit
puts "Counting cells by unit"
array set cells {}
array set registers {}
array set macros {}
array set areas {}
array set flavour_cells {}
proc add_cell {key master area} {
  if {![info exists ::cells($key)]} {
    set ::cells($key) 0
    set ::registers($key) 0
    set ::macros($key) 0
    set ::areas($key) 0.0
  }
  if {[lsearch -exact $::macro_masters $master] >= 0} {
    incr ::macros($key)
    return
  }
  incr ::cells($key)
  set ::areas($key) [expr {$::areas($key) + $area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr ::registers($key)
  }
}
foreach cell [get_cells -hier *] {
  set path [split [get_full_name $cell] /]
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  set part [expr {[llength $path] > 2 ? [join [lrange $path 0 1] /] : "$unit/(own)"}]
  add_cell $unit $master $area
  add_cell $part $master $area
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    if {![info exists flavour_cells($vt)]} {
      set flavour_cells($vt) 0
    }
    incr flavour_cells($vt)
  }
}

set total_cells 0
set total_area 0.0
foreach unit [array names cells] {
  if {[string first / $unit] < 0} {
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $areas($unit)}]
  }
}

# Show the inside of a unit that holds over a quarter of the cells, each
# instance of at least 0.5% of them on its own row
set table [open $units_table w]
set report [open $units_report w]
puts $table "unit\tcells\tregisters\tmacros\tarea_um2"
set row_format "%-36s %8s %10s %7s %10s"
set lines [list [format $row_format unit cells registers macros area_um2]]
proc row {key label} {
  puts $::table "$key\t$::cells($key)\t$::registers($key)\t$::macros($key)\t[format %.1f $::areas($key)]"
  return [format "%-36s %8d %10d %7d %10.1f" $label $::cells($key) $::registers($key) $::macros($key) $::areas($key)]
}
foreach unit [lsort [array names cells]] {
  if {[string first / $unit] >= 0} {
    continue
  }
  lappend lines [row $unit $unit]
  if {$cells($unit) < $total_cells / 4} {
    continue
  }
  foreach part [lsort [array names cells $unit/*]] {
    if {$cells($part) >= $total_cells / 200 || $macros($part)} {
      lappend lines [row $part "  [lindex [split $part /] 1]"]
    }
  }
}
lappend lines [format $row_format total $total_cells "" "" [format %.1f $total_area]]
foreach vt $vt_flavours {
  if {[info exists flavour_cells($vt)]} {
    lappend lines [format "flavour %-3s %8d cells, %.1f%%" $vt $flavour_cells($vt) \
      [expr {100.0 * $flavour_cells($vt) / $total_cells}]]
  }
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $table
close $report

# Record the module of every kept instance, for the scan steps
puts "Writing the instance hierarchy"
set modules {}
set instances {}
set current ""
set in [open $netlist r]
while {[gets $in text] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $text -> current]} {
    dict set instances $current {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $text -> master instance]} {
    dict lappend instances $current [list [string trimleft $instance \\] $master]
  }
}
close $in

proc walk {instances prefix module out} {
  foreach entry [dict get $instances $module] {
    lassign $entry instance master
    if {[dict exists $instances $master]} {
      regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $master {} base
      puts $out "$prefix$instance\t$base"
      walk $instances "$prefix$instance/" $master $out
    }
  }
}
set out [open $hierarchy_table w]
puts $out "instance\tmodule"
walk $instances "" $design $out
close $out
