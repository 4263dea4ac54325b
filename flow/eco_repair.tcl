# Routed timing repair of the ECO

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco_change.tcl
source flow/eco_swap.tcl
set ::clock_tree_built 1
load_checkpoint route $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
if {[info procs eco_repair_options] eq ""} {
  proc eco_repair_options {} {
    return {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
  }
}
if {[info procs eco_repair_config] eq ""} {
  proc eco_repair_config {} {}
}

# Extract the routed wires and give both corners the same parasitics, since
# the kit has one set of extraction rules
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[extraction_options]
  write_spef $::flow_dir/eco/$name.spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $::flow_dir/eco/$name.spef
  }
}

file mkdir $flow_dir/eco
extract_routed before
puts "Routed timing:"
report_corner_slack eco $repair_corners
file rename -force $flow_dir/eco/slack.rpt $flow_dir/eco/slack_before.rpt

set summary [open $flow_dir/route/route.rpt]
if {![regexp {router_violations (\d+)} [read $summary] -> violations]} {
  error "no violation count in $flow_dir/route/route.rpt"
}
close $summary

# Cells of the released layout, which the repair may neither move nor change
set released {}
set table [open $::env(ECO_BASE_CELLS)]
while {[gets $table name] >= 0} {
  dict set released $name 1
}
close $table

# SRAM inputs on nets that the ECO changed (a new cell drives the net or
# loads it) and whose hold slack at the fast corner lies under the margin.
# Only such a net gets a hold buffer, so the released routes to the SRAMs
# stay as they are.
proc narrow_macro_holds {released} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set changed 0
      foreach other [[$iterm getNet] getITerms] {
        if {![dict exists $released [[$other getInst] getName]]} {
          set changed 1
        }
      }
      if {!$changed} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set paths [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::eco_macro_hold_margin} {
        lappend pins [list $pin [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $pins
}

proc pad_macro_holds {pins} {
  foreach item $pins {
    lassign $item pin slack
    insert_buffer -buffer_cell $::eco_macro_hold_cell -load_pins $pin \
      -buffer_name ${::eco_name_prefix}_macro_hold -net_name ${::eco_name_prefix}_macro_hold_net
    puts [format "Hold buffer before %s (fast hold slack %.2f)" [get_full_name $pin] $slack]
  }
  puts "Padded [llength $pins] SRAM inputs for hold"
}

# A round runs while hold misses, while setup misses if the routed repair
# mends setup, and first while an SRAM input needs a hold buffer
proc needs_round {round released} {
  foreach corner $::repair_corners {
    if {[worst_slack -min -corner $corner] < 0} {
      return 1
    }
    if {$::eco_repair_setup && [worst_slack -max -corner $corner] < 0} {
      return 1
    }
  }
  return [expr {$round == 1 && [llength [narrow_macro_holds $released]]}]
}

for {set round 1} {$round <= $eco_repair_rounds && [needs_round $round $released]} {incr round} {
  puts "ECO repair round $round"

  # Hold every cell in place, and every released cell and scan net as it is
  set places {}
  set held_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [list [$inst getMaster] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    if {[dict exists $released $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    set net [$si getNet]
    while {$net ne "NULL" && ![$net isSpecial]} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp $eco_chain_buffers [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  # Repair on the extracted wires and legalize the new cells
  global_route -start_incremental
  eco_repair_config
  if {$eco_repair_setup} {
    repair_timing -setup -setup_margin $eco_repair_setup_margin {*}[eco_repair_options]
  }
  repair_timing -hold -hold_margin $eco_repair_hold_margin
  if {$round == 1} {
    pad_macro_holds [narrow_macro_holds $released]
  }
  detailed_placement
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off every net of a new, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Rerouting [dict size $touched] nets"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $end_iteration -or_seed $route_seed -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  extract_routed round_$round
  report_corner_slack eco $repair_corners
}

# Swap kept cells of the paths that still miss to a faster threshold, on
# the extracted wires
swap_kept_cells $released $eco_repair_kept_swaps 0

save_checkpoint eco
route_summary eco $violations
report_corner_slack eco $repair_corners
