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

# Size the outline. The core width is rounded up to ten sites, with which
# 1.5 times the width comes out on whole rows: ten sites are three rows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set sites [expr {10 * int(ceil(sqrt($core_target / $aspect_ratio) / $site_width / 10.0))}]
set rows [expr {int(round($aspect_ratio * $sites * $site_width / $row_height))}]
puts [format "Derived core %d rows of %d sites, %.3f x %.3f um" \
  $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# Build the frozen outline and say what it gives for this netlist
set sites $frozen_core_sites
set rows $frozen_core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set mx $core_margin_x
set my $core_margin_y
set die_width [expr {$core_width + 2.0 * $mx}]
set die_height [expr {$core_height + 2.0 * $my}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "Utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $mx
set core_bottom $my
set core_right [expr {$mx + $core_width}]
set core_top [expr {$my + $core_height}]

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

# Sum the cell area of the instances of some modules
proc module_area {modules} {
  set prefixes [instances_of_modules $modules]
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# Derive the width of a channel in front of a stack whose pins face it
lassign [master_size $hold_buffer_cell] hold_width hold_height
proc channel_width {macros stack_height modules} {
  set hold_area [expr {$::hold_buffers_per_input * [hold_inputs $macros] * $::hold_width * $::hold_height}]
  set logic_area [module_area $modules]
  set derived [expr {($hold_area + $logic_area) / ($stack_height * $::channel_density)}]
  set width [expr {max($derived, $::min_row_width + $::macro_halo)}]
  puts [format "Channel for %d macros: hold buffers %.1f um2, logic of %s %.1f um2, %.2f um derived, %.2f um used" \
    [llength $macros] $hold_area $modules $logic_area $derived $width]
  return $width
}

# Copy-back buffer: south-west, two stacks of four back to back. The
# western stack faces west toward the write data of the fabric port.
set copyback_stack [expr {[llength $copyback_macros] / 2}]
set copyback_block_height [expr {$copyback_stack * $copyback_height + ($copyback_stack - 1) * $macro_stack_gap}]
set west_channel [channel_width [lrange $copyback_macros 0 [expr {$copyback_stack - 1}]] \
  $copyback_block_height $west_channel_modules]

# Read-data buffer: south-east, two stacks of four back to back. The
# eastern stack faces east toward link receive.
set read_data_stack [expr {[llength $read_data_macros] / 2}]
set read_data_block_height [expr {$read_data_stack * $read_data_height + ($read_data_stack - 1) * $macro_stack_gap}]
set east_channel [channel_width [lrange $read_data_macros $read_data_stack end] \
  $read_data_block_height $east_channel_modules]

# Snap a macro corner to the site grid across and to the M4 pitch upright,
# so that its M4 pins lie on tracks
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
proc snap_x {x {direction down}} {
  set sites [expr {($x - $::core_left) / $::site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_left + $sites * $::site_width}]
}
proc snap_y {y {direction down}} {
  set pitches [expr {$y / $::m4_pitch}]
  set pitches [expr {$direction eq "up" ? ceil($pitches - 1e-6) : floor($pitches + 1e-6)}]
  return [expr {$pitches * $::m4_pitch}]
}

proc place_stack {macros x y height orientation} {
  set i 0
  foreach name $macros {
    set y_macro [expr {[snap_y $y up] + $i * ($height + $::macro_stack_gap)}]
    place_macro -macro_name $name -location [list $x $y_macro] -orientation $orientation -exact
    puts [format "Macro %s at %.3f %.3f %s" $name $x $y_macro $orientation]
    incr i
  }
}

# Find the edge that a macro's signal pins lie on, unturned
proc pin_edge {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set middle [expr {[$master getWidth] / 2.0}]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
          incr west
        } else {
          incr east
        }
      }
    }
  }
  if {$west && $east} {
    error "$master_name has signal pins on both its west and east edges"
  }
  return [expr {$west ? "west" : "east"}]
}

# Orientations that turn each master's pins west or east. The kit's SRAMs
# have every pin on the west edge, so R0 faces west and MY faces east.
foreach master [list $copyback_master $read_data_master $tracker_master] {
  set edge [pin_edge $master]
  set faces_west($master) [expr {$edge eq "west" ? "R0" : "MY"}]
  set faces_east($master) [expr {$edge eq "west" ? "MY" : "R0"}]
  puts "Pins of $master on its $edge edge: $faces_west($master) faces west, $faces_east($master) east"
}

set copyback_x [snap_x [expr {$core_left + $west_channel}] up]
place_stack [lrange $copyback_macros 0 [expr {$copyback_stack - 1}]] \
  $copyback_x $core_bottom $copyback_height $faces_west($copyback_master)
place_stack [lrange $copyback_macros $copyback_stack end] \
  [expr {$copyback_x + $copyback_width}] $core_bottom $copyback_height $faces_east($copyback_master)
set copyback_right [expr {$copyback_x + 2 * $copyback_width}]
set copyback_top [expr {$core_bottom + $copyback_block_height}]

set read_data_x [snap_x [expr {$core_right - $east_channel - 2 * $read_data_width}]]
place_stack [lrange $read_data_macros 0 [expr {$read_data_stack - 1}]] \
  $read_data_x $core_bottom $read_data_height $faces_west($read_data_master)
place_stack [lrange $read_data_macros $read_data_stack end] \
  [expr {$read_data_x + $read_data_width}] $core_bottom $read_data_height $faces_east($read_data_master)
set read_data_right [expr {$read_data_x + 2 * $read_data_width}]
set read_data_top [expr {$core_bottom + $read_data_block_height}]

# Tracker SRAMs: flush with the north edge at the two ends of the tracker
# area, their pins facing each other across the tracker logic. The western
# one stands over the copy-back block and the eastern one over the
# read-data block, so the channels stay straight.
set tracker_y [snap_y [expr {$core_top - $tracker_height}]]
place_stack [lrange $tracker_macros 0 0] $copyback_x $tracker_y $tracker_height $faces_east($tracker_master)
set tracker_east_x [snap_x [expr {$read_data_right - $tracker_width}]]
place_stack [lrange $tracker_macros 1 1] $tracker_east_x $tracker_y $tracker_height $faces_west($tracker_master)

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

# Read the pin table of release 1.0
set table_file [open $pin_table r]
set table_lines [split [read $table_file] \n]
close $table_file
set table_columns {pin direction side layer x_min y_min x_max y_max}
set header ""
set pin_rows [dict create]
set line_number 0
foreach line $table_lines {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    if {$header ne $table_columns} {
      error "$pin_table:$line_number: columns $header, not $table_columns"
    }
    continue
  }
  if {[llength $fields] != [llength $table_columns]} {
    error "$pin_table:$line_number: [llength $fields] fields, not [llength $table_columns]"
  }
  lassign $fields name direction side layer x0 y0 x1 y1
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is entier -strict $value]} {
      error "$pin_table:$line_number: coordinate $value of $name is not a whole number of DEF units"
    }
  }
  if {[dict exists $pin_rows $name]} {
    error "$pin_table:$line_number: $name has a second row"
  }
  dict set pin_rows $name [list $direction $side $layer $x0 $y0 $x1 $y1]
}
if {![dict size $pin_rows]} {
  error "$pin_table holds no pins"
}
puts "Pin table $pin_table: [dict size $pin_rows] pins"

# Match the table and the ports both ways
set tech [[ord::get_db] getTech]
set mismatches {}
dict for {name row} $pin_rows {
  lassign $row direction side layer
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend mismatches "table row $name has no port"
  } elseif {[$bterm getIoType] ne $direction} {
    lappend mismatches "port $name is [$bterm getIoType], the table has $direction"
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    lappend mismatches "table row $name names an unknown layer $layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_rows [$bterm getName]]} {
    lappend mismatches "port [$bterm getName] has no table row"
  }
}
if {[llength $mismatches]} {
  foreach mismatch $mismatches {
    puts "Pin table mismatch: $mismatch"
  }
  error "[llength $mismatches] mismatches between the netlist's ports and $pin_table"
}

# Place every signal and clock pin as the table gives it. The shapes go
# straight into the database, because place_pin widens the 69-unit M6 pins
# of release 1.0 to 70 units. FIRM is the status that DEF writes as FIXED.
set sides [dict create]
dict for {name row} $pin_rows {
  lassign $row direction side layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict incr sides "$side $layer"
}
dict for {place count} [lsort -stride 2 $sides] {
  puts "Pins on the [lindex $place 0] edge on [lindex $place 1]: $count"
}

# Keep each clock switch in a small region under its clock pin
foreach {port root} $clock_roots {
  lassign [dict get $pin_rows $port] direction edge layer pin_left pin_bottom pin_right pin_top
  set pin_x [expr {($pin_left + $pin_right) / 2.0 / $dbu}]
  puts [format "Pin %s at %.3f on the %s edge" $port $pin_x $edge]
  set area 0.0
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $root/ [$inst getName]] == 0} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no cells under the clock root $root"
  }
  set side [expr {max($clock_root_least_side, sqrt($area / $clock_root_density))}]
  set x0 [snap_x [expr {$pin_x - $side / 2.0}]]
  set x1 [snap_x [expr {$pin_x + $side / 2.0}] up]
  set y1 [expr {$core_top - $row_height}]
  set y0 [expr {$y1 - $row_height * ceil($side / $row_height)}]
  set region [odb::dbRegion_create $block ${root}_region]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${root}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region of %s: %d cells, %.1f um2, in %.2f-%.2f x %.2f-%.2f" \
    $root [llength $members] $area $x0 $x1 $y0 $y1]
}

save_checkpoint floorplan
report_stage floorplan
