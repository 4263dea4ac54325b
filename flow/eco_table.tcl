# Connection table of a netlist or database

source flow/common.tcl

# Read a synthesized netlist, or a layout database
set source $::env(ECO_TABLE_SOURCE)
set table_file $::env(ECO_TABLE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $design
}
set block [ord::get_db_block]

# Write one line for each cell, cell pin and port. Cells carry their kind
# and centre, pins their direction, and every field is tab-separated,
# since names hold brackets and backslashes.
puts "Writing the connection table of $source"
set out [open $table_file.tmp w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential]} {
    set kind sequential
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [$master getName] $kind \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

# Write the function of each output of every logic cell in use
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    dict set masters [$master getName] 1
  }
}
foreach master [dict keys $masters] {
  set cell [get_lib_cells -quiet */$master]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
    if {[get_property $pin direction] eq "output"} {
      puts $out [join [list function $master [get_property $pin name] [get_property $pin function]] \t]
    }
  }
}
close $out
file rename -force $table_file.tmp $table_file
puts "Wrote $table_file"
