# Congestion and utilization of the trial tree

source flow/common.tcl
source flow/settings/cts.tcl
load_checkpoint cts
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area by kind and by unit
puts "Summing the cell area by kind and by unit"
set kinds [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set inst_name [$inst getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {[regexp {^(clkbuf|clkload|clock_sram_buffer|scan_clk_)} $inst_name]} {
    set kind clock_tree
  } elseif {[string match scan_en_buffer_* $inst_name]} {
    set kind scan_enable_tree
  } elseif {[regexp {^SDF} $name]} {
    set kind scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ICG)} $name]} {
    set kind other_sequential
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0}
  }
  lassign [dict get $kinds $kind] count total
  dict set kinds $kind [list [incr count] [expr {$total + $area}]]
  if {$kind ni {macros taps}} {
    set unit [expr {[string first / $inst_name] < 0 ? "(top)" : [lindex [split $inst_name /] 0]}]
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0.0}
    }
    lassign [dict get $units $unit] count total
    dict set units $unit [list [incr count] [expr {$total + $area}]]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lines [list "Trial clock tree, cell area by kind" [format "%-18s %8s %10s %7s" kind cells area_um2 core_%]]
set placed 0.0
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count area
  lappend lines [format "%-18s %8d %10.1f %7.2f" $kind $count $area [expr {100.0 * $area / $core_area}]]
  set placed [expr {$placed + $area}]
}
lappend lines [format "%-18s %8s %10.1f %7.2f" total "" $placed [expr {100.0 * $placed / $core_area}]]
lappend lines "" "Cell area by unit, taps and macros left out" [format "%-24s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area
  lappend lines [format "%-24s %8d %10.1f" $unit $count $area]
}
set out [open $flow_dir/cts/utilization.rpt w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
report_design_area

# Route globally, accepting overflow, to map the congestion
global_route -allow_congestion -congestion_report_file $flow_dir/cts/congestion_markers.rpt -verbose
set out [open $flow_dir/cts/congestion.rpt w]
puts $out "Global route of the trial tree's placement, signals on $signal_layers, clocks on $clock_layers"
close $out
report_design_area >> $flow_dir/cts/congestion.rpt
