# Bad netlist: chain 7 skips one flop

# Connect the scan input of the flop at position 101 of chain 7 to the net
# that feeds position 100, so the chain is one flop short and one
# inversion off.
set chain_list $::env(SCAN_CHAINS)
set chain 7
set skipped 100

set block [ord::get_db_block]
set names {}
set file [open $chain_list r]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] number tree position instance
  if {$number == $chain && ($position == $skipped || $position == $skipped + 1)} {
    lappend names $instance
  }
}
close $file
if {[llength $names] != 2} {
  error "chain $chain has no positions $skipped and [expr {$skipped + 1}] in $chain_list"
}

# Find the flops by name, whose brackets the database escapes
proc find_flop {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}
set bypassed [find_flop $block [lindex $names 0]]
set next [find_flop $block [lindex $names 1]]
set feed [[$bypassed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $feed
puts "chain $chain now skips [lindex $names 0]"
