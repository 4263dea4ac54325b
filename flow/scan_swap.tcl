# Scan flop swap

source flow/common.tcl
source flow/settings/scan_swap.tcl
load_checkpoint pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the instances of the excluded modules
set excluded_prefixes [instances_of_modules $scan_excluded_modules]
puts "Kept off the chains: [llength $excluded_prefixes] instances of $scan_excluded_modules"

proc excluded {name} {
  foreach prefix $::excluded_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  foreach pattern $::scan_excluded_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Make the tie-low net that holds every scan input until stitching
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_low_pin] connect $tie_net

# Swap each plain flop for its scan twin, keeping its name and nets
set swapped 0
set kept 0
set kept_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept_masters $master_name
    }
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    dict incr kept_masters $master_name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [format $scan_master_format $drive $flavour]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
global_connect

# Keep placement repair off the tie net, which stitching takes apart
$tie_net setDoNotTouch 1

puts "Swapped $swapped flops for scan flops, kept $kept plain ones off the chains"
puts "Other sequential cells, off the chains:"
dict for {master count} $kept_masters {
  puts [format "  %-28s %6d" $master $count]
}

save_checkpoint scan_swap
report_stage scan_swap
