# Bad netlist: OCC A's PLL-side gate always open

# Tie the enable of the PLL-side clock gate high, so agent_clk reaches the
# agent tree in shift as well as in capture.
set block [ord::get_db_block]
set gate [$block findInst u_occ_agent/u_pll_gate/u_icg]
if {$gate eq "NULL"} {
  error "no instance u_occ_agent/u_pll_gate/u_icg"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] occ_bad_tie_high]
set net [odb::dbNet_create $block occ_bad_enable]
[$tie findITerm H] connect $net
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $net
puts "u_occ_agent/u_pll_gate/u_icg enable tied high"
