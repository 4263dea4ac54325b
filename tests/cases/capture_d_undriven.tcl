# Bad netlist: the first flop of chain 3 captures a floating D pin

# Disconnect the D pin of that flop, so it captures an unknown in every
# capture. Scan shift and the OCC pulses are unchanged.
set chain_list $::env(SCAN_CHAINS)
set chain 3

set block [ord::get_db_block]
set name ""
set file [open $chain_list r]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] number tree position instance
  if {$number == $chain && $position == 0} {
    set name $instance
  }
}
close $file
if {$name eq ""} {
  error "chain $chain has no position 0 in $chain_list"
}

# Find the flop by name, whose brackets the database escapes
set flop NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $name} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "no instance $name"
}
set data [$flop findITerm D]
if {[$data getNet] eq "NULL"} {
  error "$name has no net on its D pin"
}
$data disconnect
puts "$name D pin disconnected"
