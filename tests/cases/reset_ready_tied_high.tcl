# Bad netlist: fab_wdat_ready tied high

# Drive the fab_wdat_ready pin from a tie cell, so the port accepts write
# data while the agent domain is in reset.
set block [ord::get_db_block]
set port [$block findBTerm fab_wdat_ready]
if {$port eq "NULL"} {
  error "no port fab_wdat_ready"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] reset_bad_tie_high]
set net [odb::dbNet_create $block reset_bad_ready]
[$tie findITerm H] connect $net
$port disconnect
$port connect $net
puts "fab_wdat_ready tied high"
