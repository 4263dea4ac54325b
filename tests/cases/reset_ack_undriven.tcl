# Bad netlist: reg_ack left undriven

# Disconnect the cell that drives the reg_ack pin, so the output floats.
set block [ord::get_db_block]
set net [[$block findBTerm reg_ack] getNet]
set drivers 0
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    puts "disconnecting [[$iterm getInst] getName] from reg_ack"
    $iterm disconnect
    incr drivers
  }
}
if {$drivers == 0} {
  error "reg_ack has no driving cell"
}
