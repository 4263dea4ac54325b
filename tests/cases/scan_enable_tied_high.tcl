# Bad netlist: the first flop of chain 7 held in scan

# Tie the SE pin of that flop high, so in capture it takes scan_in[7]
# instead of its functional input. Scan shift and the OCC pulses are
# unchanged.
set chain_list $::env(SCAN_CHAINS)
set chain 7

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
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] scan_bad_tie_high]
set net [odb::dbNet_create $block scan_bad_enable]
[$tie findITerm H] connect $net

# Free the scan_en tree's net for the edit, since the layout protects it
set enable [[$flop findITerm SE] getNet]
$enable setDoNotTouch 0
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
$enable setDoNotTouch 1
puts "$name scan enable tied high"
