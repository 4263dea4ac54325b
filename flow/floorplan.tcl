# Floorplan

source flow/common.tcl
source flow/settings/floorplan.tcl

# Read the views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the outline. The die height is 1.5 times its width, and the core
# lies core_margin inside it: with core width w, (w + 2m) * 1.5 = h + 2m,
# so 1.5 w^2 + 2m (1.5 - 1) w = core area.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $aspect_ratio
set b [expr {2.0 * $m * ($a - 1.0)}]
set core_width [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_target)) / (2.0 * $a)}]

# Round the width to ten sites, with which the height comes out on whole
# rows: 1.5 times ten sites is three rows exactly
set sites [expr {10 * int(ceil($core_width / $site_width / 10.0))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$a * $die_width}]
set core_height [expr {$die_height - 2.0 * $m}]
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $m}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "Utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]

# Find the macros by master, in index order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set copyback_macros [macros_of $copyback_master]
set read_data_macros [macros_of $read_data_master]
set tracker_macros [macros_of $tracker_master]
foreach group {copyback_macros read_data_macros tracker_macros} count {8 8 2} {
  if {[llength [set $group]] != $count} {
    error "$group: found [llength [set $group]] macros, the floorplan places $count"
  }
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $copyback_master] copyback_width copyback_height
lassign [master_size $read_data_master] read_data_width read_data_height
lassign [master_size $tracker_master] tracker_width tracker_height

# Tell whether a net carries a constant, from a tie cell through buffers
proc is_constant {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Count the inputs of a set of macros that take hold buffers: every signal
# input but the clock and those tied to a constant
proc hold_inputs {macros} {
  set count 0
  foreach name $macros {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[lsearch -exact $::macro_clock_pins [$mterm getName]] >= 0} {
        continue
      }
      if {![is_constant [$iterm getNet]]} {
        incr count
      }
    }
  }
  return $count
}

# Sum the cell area of some units
proc unit_area {units} {
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  return $area
}

# Derive the width of a channel in front of a stack whose pins face it
lassign [master_size $hold_buffer_cell] hold_width hold_height
proc channel_width {macros stack_height units} {
  set hold_area [expr {$::hold_buffers_per_input * [hold_inputs $macros] * $::hold_width * $::hold_height}]
  set logic_area [unit_area $units]
  set derived [expr {($hold_area + $logic_area) / ($stack_height * $::channel_density)}]
  set width [expr {max($derived, $::min_row_width + $::macro_halo)}]
  puts [format "Channel for %d macros: hold buffers %.1f um2, logic %.1f um2, %.2f um derived, %.2f um used" \
    [llength $macros] $hold_area $logic_area $derived $width]
  return $width
}

# Copy-back buffer: south-west, two stacks of four back to back. The
# western stack faces west toward the write data of the fabric port.
set copyback_stack [expr {[llength $copyback_macros] / 2}]
set copyback_block_height [expr {$copyback_stack * $copyback_height}]
set west_channel [channel_width [lrange $copyback_macros 0 [expr {$copyback_stack - 1}]] \
  $copyback_block_height $west_channel_units]

# Read-data buffer: south-east, two stacks of four back to back. The
# eastern stack faces east toward link receive.
set read_data_stack [expr {[llength $read_data_macros] / 2}]
set read_data_block_height [expr {$read_data_stack * $read_data_height}]
set east_channel [channel_width [lrange $read_data_macros $read_data_stack end] \
  $read_data_block_height $east_channel_units]

# Snap a macro corner to the site grid across and to the M4 pitch upward,
# so that its M4 pins lie on tracks
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
proc snap_x {x {direction down}} {
  set sites [expr {($x - $::core_left) / $::site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_left + $sites * $::site_width}]
}
proc snap_y {y} {
  return [expr {floor($y / $::m4_pitch + 1e-6) * $::m4_pitch}]
}

proc place_stack {macros x y height orientation} {
  set i 0
  foreach name $macros {
    set y_macro [snap_y [expr {$y + $i * $height}]]
    place_macro -macro_name $name -location [list $x $y_macro] -orientation $orientation -exact
    puts [format "Macro %s at %.3f %.3f %s" $name $x $y_macro $orientation]
    incr i
  }
}

# Pins of every macro sit on its west edge in R0; MY turns them east
set copyback_x [snap_x [expr {$core_left + $west_channel}] up]
place_stack [lrange $copyback_macros 0 [expr {$copyback_stack - 1}]] \
  $copyback_x $core_bottom $copyback_height R0
place_stack [lrange $copyback_macros $copyback_stack end] \
  [expr {$copyback_x + $copyback_width}] $core_bottom $copyback_height MY
set copyback_right [expr {$copyback_x + 2 * $copyback_width}]
set copyback_top [expr {$core_bottom + $copyback_block_height}]

set read_data_x [snap_x [expr {$core_right - $east_channel - 2 * $read_data_width}]]
place_stack [lrange $read_data_macros 0 [expr {$read_data_stack - 1}]] \
  $read_data_x $core_bottom $read_data_height R0
place_stack [lrange $read_data_macros $read_data_stack end] \
  [expr {$read_data_x + $read_data_width}] $core_bottom $read_data_height MY
set read_data_right [expr {$read_data_x + 2 * $read_data_width}]
set read_data_top [expr {$core_bottom + $read_data_block_height}]

# Tracker SRAMs: flush with the north edge at the two ends of the tracker
# area, their pins facing each other across the tracker logic. The western
# one stands over the copy-back block and the eastern one over the
# read-data block, so the channels stay straight.
set tracker_y [snap_y [expr {$core_top - $tracker_height}]]
place_stack [lrange $tracker_macros 0 0] $copyback_x $tracker_y $tracker_height MY
set tracker_east_x [snap_x [expr {$read_data_right - $tracker_width}]]
place_stack [lrange $tracker_macros 1 1] $tracker_east_x $tracker_y $tracker_height R0

# Check that no gap beside a macro is a sliver
set least_gap [expr {$min_row_width + 2 * $macro_halo}]
foreach {what gap} [list \
  "copy-back to read-data blocks" [expr {$read_data_x - $copyback_right}] \
  "tracker SRAMs" [expr {$tracker_east_x - $copyback_x - $tracker_width}] \
  "copy-back block to tracker SRAM" [expr {$tracker_y - $copyback_top}] \
  "read-data block to tracker SRAM" [expr {$tracker_y - $read_data_top}]] {
  puts [format "Gap between %s: %.2f um" $what $gap]
  if {$gap < $least_gap} {
    error "gap between $what is [format %.2f $gap] um, under $least_gap um"
  }
}

foreach name [concat $copyback_macros $read_data_macros $tracker_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: split a stretch of an edge among groups of ports in order, by
# their pin counts
proc constrain_pin_groups {edge low high groups {ordered {}}} {
  set counts {}
  set total 0
  foreach group $groups {
    set ports [get_ports $group]
    lappend counts [llength $ports]
    incr total [llength $ports]
  }
  set position $low
  foreach group $groups count $counts {
    set length [expr {($high - $low) * $count / double($total)}]
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_full_name $port]
    }
    if {$group eq $ordered} {
      set_io_pin_constraint -pin_names $group -region $edge:$position-[expr {$position + $length}]
      set_io_pin_constraint -pin_names $group -group -order
    } else {
      set_io_pin_constraint -pin_names $names -region $edge:$position-[expr {$position + $length}]
    }
    puts [format "Pins %s on %s %.1f-%.1f (%d)" $group $edge $position [expr {$position + $length}] $count]
    set position [expr {$position + $length}]
  }
}

# Fabric on the west edge, read data and snoop responses north of the
# copy-back block, which only the write data passes
set keep $pin_corner_keepout
constrain_pin_groups left [expr {$copyback_top + $macro_halo}] [expr {$die_height - $keep}] $west_north_groups
constrain_pin_groups left $keep $copyback_top $west_south_groups

# Link on the east edge, receive beside the read-data block
constrain_pin_groups right [expr {$read_data_top + $macro_halo}] [expr {$die_height - $keep}] $east_north_groups
constrain_pin_groups right $keep $read_data_top $east_south_groups

# Register port, clocks, resets and test on the north edge, between the
# tracker SRAMs, with scan_clk between the two PLL clocks
constrain_pin_groups top [expr {$copyback_x + $tracker_width + $macro_halo}] \
  [expr {$tracker_east_x - $macro_halo}] $north_groups $north_ordered_group

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -corner_avoidance $keep -min_distance 2 -min_distance_in_tracks

save_checkpoint floorplan
report_stage floorplan
